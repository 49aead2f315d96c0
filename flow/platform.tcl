# ============================================================================
# platform.tcl
# ASAP7 kit files, libraries and wire models
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set site_name  asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------
# slow: SS, 0.63 V, 100 C; typical: TT, 0.70 V, 25 C; fast: FF, 0.77 V, 0 C
set corner_codes {slow SS typical TT fast FF}

proc cell_libs {corner} {
  global lib_dir corner_codes
  set code [dict get $corner_codes $corner]
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      $lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  return $libs
}

# Cells that placement repair may not choose. Scan flops and clock gates are
# only ever put in by the scan and clock steps.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Filler and decap cells of every flavour, since a gap takes the flavour of
# its neighbours. The decaps cut the count of fillers by about five.
set fill_masters {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${name}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------
# The kit gives the SRAMs a typical view alone, which serves every corner
proc macro_lefs {names} {
  global platform_dir
  return [lmap name $names { string cat $platform_dir/lef/$name.lef }]
}

# Masters that may stay empty in the GDS, black boxes to the decks
set gds_allow_empty {fakeram.*}

proc macro_libs {names} {
  global lib_dir
  return [lmap name $names { string cat $lib_dir/$name.lib }]
}

# ----------------------------------------------------------------------------
# Scan flop twins
# ----------------------------------------------------------------------------
# Every rising-edge flop of the kit with a scan twin of the same drive.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# ----------------------------------------------------------------------------
# M7 track plan
# ----------------------------------------------------------------------------
# Tracks as the platform makes them: x = 0.016 + 0.064 k. Track k = 4 m is
# reserved for the chip's own buses and carries no wire of this block.
set m7_offset   0.016
set m7_pitch    0.064
set m7_reserved 4
