# ============================================================================
# place_check.tcl
# Constraints, macro and supply checks of a placement
# ============================================================================

# Constraints that match nothing already stop open.tcl
source $::env(FLOW_DIR)/open.tcl

set dbu    [$block getDbUnitsPerMicron]
set tech   [ord::get_db_tech]
set faults {}

proc fault {check text} {
  global faults
  lappend faults [format "%-12s %s" $check $text]
}

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
tee -variable setup_messages {check_setup -verbose}
foreach line [split $setup_messages \n] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    fault constraints $text
  }
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  fault placement "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro is fixed inside the core, unrotated, on the manufacturing grid
# and on no other macro. Its signal pins lie on the tracks of their layer and
# face the logic, with at least the pin-side halo to the core edge.
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set keep [expr {round($halo_pin_side * $dbu)}]

proc on_track {layer coordinate} {
  set tracks [[ord::get_db_block] findTrackGrid $layer]
  if {$tracks eq "NULL"} {
    return 0
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set count [$tracks getNumGridPatternsY]
    set pattern getGridPatternY
  } else {
    set count [$tracks getNumGridPatternsX]
    set pattern getGridPatternX
  }
  for {set k 0} {$k < $count} {incr k} {
    lassign [$tracks $pattern $k] origin lines step
    if {$coordinate >= $origin && ($coordinate - $origin) % $step == 0} {
      return 1
    }
  }
  return 0
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getOrigin] x y

  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fault macro "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macro "$name at ([um [$box xMin]], [um [$box yMin]]) leaves the core"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    fault macro "$name is rotated ([$inst getOrient])"
  }
  if {$x % $grid || $y % $grid} {
    fault macro "$name origin ([um $x], [um $y]) is off the manufacturing grid"
  }

  # Signal pins: tracks and the side they face
  set pins_box ""
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set layer ""
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getType] eq "ROUTING"} {
          set layer [$shape getTechLayer]
        }
      }
    }
    if {$layer ne ""} {
      set pin [$iterm getBBox]
      lassign [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] x1 y1 x2 y2
      set centre [expr {[$layer getDirection] eq "HORIZONTAL" ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
      if {![on_track $layer $centre]} {
        incr off_track
      }
      if {$pins_box eq ""} {
        set pins_box [list $x1 $y1 $x2 $y2]
      } else {
        lassign $pins_box a b c d
        set pins_box [list [expr {min($a, $x1)}] [expr {min($b, $y1)}] \
          [expr {max($c, $x2)}] [expr {max($d, $y2)}]]
      }
    }
  }
  if {$off_track} {
    fault macro "$name has $off_track pin shapes off the tracks of their layer"
  }
  if {$pins_box ne ""} {
    lassign $pins_box a b c d
    set sides [list \
      west  [expr {$a - [$box xMin]}] [expr {[$box xMin] - [$core xMin]}] \
      east  [expr {[$box xMax] - $c}] [expr {[$core xMax] - [$box xMax]}] \
      south [expr {$b - [$box yMin]}] [expr {[$box yMin] - [$core yMin]}] \
      north [expr {[$box yMax] - $d}] [expr {[$core yMax] - [$box yMax]}]]
    set side ""
    set nearest ""
    foreach {edge distance room} $sides {
      if {$nearest eq "" || $distance < $nearest} {
        lassign [list $edge $distance $room] side nearest space
      }
    }
    if {$space < $keep} {
      fault macro "$name faces its pins $side onto the core edge ([um $space] um of room)"
    }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] \
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fault macro "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on a supply net of its own kind, and
# each supply net has block pins and a connected grid.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 20} {
        fault supply "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 20} {
  fault supply "[expr {$open_pins - 20}] more supply pins are not on a supply net"
}

foreach {name kind} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne $kind} {
    fault supply "no $kind net $name"
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    fault supply "$name has no block pin"
  }
  if {[catch {check_power_grid -net $name} message]} {
    fault supply "check_power_grid $name: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set report $layout_dir/reports/place_check.rpt
set out [open $report w]
puts $out "placement check of [file tail $::env(INPUT_DB)]"
puts $out "macros checked: [llength $macros]"
puts $out "faults: [llength $faults]"
foreach line $faults {
  puts $out $line
}
if {$setup_messages ne ""} {
  puts $out "\ncheck_setup -verbose:\n$setup_messages"
}
close $out

foreach line $faults {
  puts $line
}
if {[llength $faults]} {
  error "placement check: [llength $faults] faults, see $report"
}
puts "placement check: no faults"
