# ============================================================================
# pdn.tcl
# Power grid: M1 rails, M5 and M6 straps, SRAM connections
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 \
  -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 \
  -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]

add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The M5 straps of the core grid run over the SRAMs, whose supply pins are
# M4 stripes, and join them where they cross.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $halo_other $halo_other $halo_other $halo_other]
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------------------
# Upper grid of the level
# ----------------------------------------------------------------------------
if {[file exists $flow_dir/pdn_$level.tcl]} {
  source $flow_dir/pdn_$level.tcl
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# pdngen leaves a grid empty where routing blockages stand on a strap layer,
# even when the straps keep their spacing to them. The reserved-track
# blockages are lifted while the grid is built, and laid again after it.
set lifted {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend lifted [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}

pdngen

foreach entry $lifted {
  odb::dbObstruction_create $block {*}$entry
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
