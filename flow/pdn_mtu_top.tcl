# ============================================================================
# pdn_mtu_top.tcl
# Top grid: node SRAM straps, M7 to M9, banks
# ============================================================================

# ----------------------------------------------------------------------------
# Node SRAMs
# ----------------------------------------------------------------------------
dict for {master strap} $sram_m5_straps {
  add_pdn_stripe -grid $master -layer M5 \
    -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
  add_pdn_connect -grid $master -layers {M5 M6}
}

# ----------------------------------------------------------------------------
# M7 straps
# ----------------------------------------------------------------------------
# A strap stands in the gap after reserved track m (x = offset + 0.256 m),
# centred half a reservation period from it; the strap's -offset is its
# centre. VDD starts at m = 10, clear of the clock and reset pins in the
# south-west corner, and VSS follows half a strap pitch later.
set period [expr {$m7_pitch * $m7_reserved}]
set first_gap 10
set m7_vdd_centre [expr {$m7_offset + $first_gap * $period + $period / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
  -spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}] \
  -pitch $m7_strap_pitch -offset $m7_vdd_centre -starts_with POWER

# ----------------------------------------------------------------------------
# M8 and M9 straps
# ----------------------------------------------------------------------------
add_pdn_stripe -grid core -layer M8 \
  -width [dict get $m8_strap width] -spacing [dict get $m8_strap spacing] \
  -pitch [dict get $m8_strap pitch] -offset [dict get $m8_strap offset]
add_pdn_stripe -grid core -layer M9 \
  -width [dict get $m9_strap width] -spacing [dict get $m9_strap spacing] \
  -pitch [dict get $m9_strap pitch] -offset [dict get $m9_strap offset]

add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# A bank's supply pins are its M6 straps. Each bank column has a grid of its
# own whose M7 straps stand at the sparser bank pitch, on the same gaps as
# the core's, and the core's straps stop at the banks' halo. Over a bank M7
# is the only layer that the top's wires have, and at the strip's pitch the
# detailed router left thousands of shorts there. A macro grid counts its
# offset from the bank's edge, so each column gets its own.
set bank_half_pitch [expr {$m7_bank_pitch / 2}]
foreach column {0 1} {
  set banks {}
  dict for {name place} $bank_places {
    if {[lindex $place 0] == $column} {
      lappend banks $name
    }
  }
  set bank_x [expr {[[[$block findInst [lindex $banks 0]] getBBox] xMin] \
    / double([$block getDbUnitsPerMicron])}]
  set steps [expr {int(ceil(($bank_x - $m7_vdd_centre) / $bank_half_pitch))}]
  set first_net [expr {$steps % 2 ? "GROUND" : "POWER"}]
  set grid bank_$column
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $banks \
    -halo [list $halo_other $halo_other $halo_other $halo_other]
  add_pdn_stripe -grid $grid -layer M7 -width $m7_strap_width \
    -spacing [expr {$bank_half_pitch - $m7_strap_width}] -pitch $m7_bank_pitch \
    -offset [expr {$m7_vdd_centre + $steps * $bank_half_pitch - $bank_x}] -starts_with $first_net
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
}
