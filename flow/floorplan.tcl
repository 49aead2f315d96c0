# ============================================================================
# floorplan.tcl
# Outline, macros, pins, rows and taps
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

# ----------------------------------------------------------------------------
# Netlist area
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "netlist: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# ----------------------------------------------------------------------------
# Outline, macros and pins of the level
# ----------------------------------------------------------------------------
source $flow_dir/floorplan_$level.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $halo_other \
  -halo_width_y $halo_other

# ----------------------------------------------------------------------------
# SRAM pin side
# ----------------------------------------------------------------------------
# Every SRAM has its pins on the left edge of its own frame. A soft blockage
# on that side, as the orientation puts it, keeps global placement away and
# leaves the room to pin access and to the hold buffers of its inputs.
set dbu [$block getDbUnitsPerMicron]
set keep [expr {round($halo_pin_side * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x1 [expr {[$box xMin] - $keep}]
    set x2 [$box xMin]
  } else {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + $keep}]
  }
  [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]] setSoft
}

save_stage
