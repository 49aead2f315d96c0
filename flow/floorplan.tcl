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
# Macro pins on tracks
# ----------------------------------------------------------------------------
# A macro is moved by less than a track pitch, across the direction of its
# pins' layer, until the pins are centred on that layer's tracks. The move
# goes the way that keeps the macro inside the core, else the shorter way.
proc snap_pins_to_tracks {inst} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          break
        }
      }
    }
    break
  }
  set tracks [$block findTrackGrid $layer]
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$tracks getGridPatternY 0] origin lines step
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set low  [expr {[$core yMin] - [$box yMin]}]
    set high [expr {[$core yMax] - [$box yMax]}]
  } else {
    lassign [$tracks getGridPatternX 0] origin lines step
    set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set low  [expr {[$core xMin] - [$box xMin]}]
    set high [expr {[$core xMax] - [$box xMax]}]
  }
  set error [expr {($centre - $origin) % $step}]
  if {$error == 0} {
    return
  }
  set down [expr {-$error}]
  set up   [expr {$step - $error}]
  if {$down < $low || ($up <= $high && $up < $error)} {
    set move $up
  } else {
    set move $down
  }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {[$layer getDirection] eq "HORIZONTAL"} {
    $inst setLocation $x [expr {$y + $move}]
  } else {
    $inst setLocation [expr {$x + $move}] $y
  }
  $inst setPlacementStatus $status
}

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
