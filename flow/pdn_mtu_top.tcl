# ============================================================================
# pdn_mtu_top.tcl
# Top grid above M6: M7 straps between reserved tracks, M8, M9, banks
# ============================================================================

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
# A bank's supply pins are its M6 straps; the M7 straps pass over it and
# join them where they cross.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master \
  -halo [list $halo_other $halo_other $halo_other $halo_other]
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
