# ============================================================================
# pdn.tcl
# Power grid: rails, M5 and M6 straps, SRAM connections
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

foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
add_pdn_stripe -grid core -layer M5 \
  -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
  -pitch [dict get $m5_strap pitch] -offset [dict get $m5_strap offset]
add_pdn_stripe -grid core -layer M6 \
  -width [dict get $m6_strap width] -spacing [dict get $m6_strap spacing] \
  -pitch [dict get $m6_strap pitch] -offset [dict get $m6_strap offset]

if {[llength $rail_layers] > 1} {
  add_pdn_connect -grid core -layers {M1 M2}
}
add_pdn_connect -grid core -layers [list [lindex $rail_layers end] M5]
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The M5 straps of the core grid run over the SRAMs, whose supply pins are
# M4 stripes, and join them where they cross. A kind to which the level
# gives M5 straps of its own (sram_m5_straps) has a grid of its own, named
# after the kind, and the level's script adds the straps to it.
set own_grids {}
if {[info exists sram_m5_straps]} {
  set own_grids [dict keys $sram_m5_straps]
}
set shared_masters {}
foreach master $sram_masters {
  if {$master in $own_grids} {
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master \
      -halo [list $halo_other $halo_other $halo_other $halo_other]
    add_pdn_connect -grid $master -layers {M4 M5}
  } else {
    lappend shared_masters $master
  }
}
if {[llength $shared_masters]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $shared_masters \
    -halo [list $halo_other $halo_other $halo_other $halo_other]
  add_pdn_connect -grid sram -layers {M4 M5}
}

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

# ----------------------------------------------------------------------------
# Pins clear of the straps
# ----------------------------------------------------------------------------
# Pins are placed with the floorplan, before the straps exist, and a strap
# that reaches the die edge can cover a pin of its layer, which the router
# then cannot reach. Such a pin moves along its edge, a track at a time, to
# the nearest place clear of the straps and of other pins on its layer.
set dbu [$block getDbUnitsPerMicron]
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        dict lappend shapes [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
    }
  }
}

# A wide strap needs the wider spacing of the layer's table, which
# getSpacing gives for the wider shape and the run along the pin
proc blocked {shapes layer x1 y1 x2 y2 name} {
  set layer_name [$layer getName]
  if {![dict exists $shapes $layer_name]} {
    return 0
  }
  set run [expr {max($x2 - $x1, $y2 - $y1)}]
  set pin_width [expr {min($x2 - $x1, $y2 - $y1)}]
  foreach shape [dict get $shapes $layer_name] {
    lassign $shape a b c d owner
    if {$owner eq $name} {
      continue
    }
    set width [expr {max($pin_width, min($c - $a, $d - $b))}]
    set keep [$layer getSpacing $width $run]
    if {$x1 - $keep < $c && $a < $x2 + $keep && $y1 - $keep < $d && $b < $y2 + $keep} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach entry $boxes {
    lassign $entry layer x1 y1 x2 y2
    if {![blocked $shapes $layer $x1 $y1 $x2 $y2 $name]} {
      continue
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [$block findTrackGrid $layer]
    if {$horizontal} {
      lassign [$tracks getGridPatternY 0] origin lines step
    } else {
      lassign [$tracks getGridPatternX 0] origin lines step
    }
    # The pin placer may move a pin a further track from a strap, so each
    # place is read back and checked again
    set placed 0
    for {set k 1} {$k < 200 && !$placed} {incr k} {
      foreach shift [list [expr {$k * $step}] [expr {-$k * $step}]] {
        if {$horizontal} {
          set candidate [list $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]
        } else {
          set candidate [list [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
        }
        if {[blocked $shapes $layer {*}$candidate $name]} {
          continue
        }
        lassign $candidate a b c d
        place_pin -pin_name $name -layer [$layer getName] \
          -location [list [expr {($a + $c) / 2.0 / $dbu}] [expr {($b + $d) / 2.0 / $dbu}]] \
          -pin_size [list [expr {($c - $a) / double($dbu)}] [expr {($d - $b) / double($dbu)}]] \
          -force_to_die_boundary
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set actual [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![blocked $shapes $layer {*}$actual $name]} {
          dict lappend shapes [$layer getName] [list {*}$actual $name]
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      error "no free place for pin $name on [$layer getName]"
    }
    incr moved
    break
  }
}
puts "pins moved clear of the straps: $moved"

save_stage
