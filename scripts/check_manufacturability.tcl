# ============================================================================
# check_manufacturability.tcl
# Trunk layers, wide-cell padding and reserved M7 tracks
# ============================================================================

set level    $::env(LEVEL)
set database $::env(DB)
set report   $::env(REPORT)

if {![file exists $database]} {
  puts stderr "no database: $database"
  exit 2
}
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Clock trunk layers by level, from the floorplan targets
set trunk_layers [dict create mtu_bank {M5 M6} mtu_top {M6 M7}]
if {![dict exists $trunk_layers $level]} {
  puts stderr "no trunk layers for level $level"
  exit 2
}
set allowed [dict get $trunk_layers $level]

# A trunk net may leave its layers only to reach its own pins, such as the
# hookup from a clock gate's output to the buffer beside it
set pin_reach [expr {round(2.0 * $dbu)}]

set out [open $report w]
set failures 0
puts $out "level $level"
puts $out "database [file normalize $database]\n"

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc wire_shapes {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      lappend found [list via $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend found [list wire [[$shape getTechLayer] getName] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Clock trunk layers
# ----------------------------------------------------------------------------
# A trunk net is a clock net that reaches no register, latch, clock gate or
# SRAM clock pin: the root, the trunk and every net down to the leaf
# buffers' inputs. A hardened block's clock pin ends the trunk of the level
# above.
proc is_sink {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [string match fakeram* [$master getName]]
  }
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]
}

puts $out "1 Clock trunk layers (allowed: [join $allowed -])"
set trunk_nets 0
set layer_length {}
set trunk_faults 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks 0
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_sink [$iterm getInst]]} {
      incr sinks
    }
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$sinks > 0} {
    continue
  }
  incr trunk_nets
  foreach shape [wire_shapes $net] {
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind ne "wire"} {
      continue
    }
    dict incr layer_length $layer [expr {max($x2 - $x1, $y2 - $y1)}]
    if {$layer in $allowed} {
      continue
    }
    set near 0
    foreach pin $pins {
      lassign $pin a b c d
      if {$x1 >= $a - $pin_reach && $x2 <= $c + $pin_reach \
          && $y1 >= $b - $pin_reach && $y2 <= $d + $pin_reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      incr trunk_faults
      puts $out [format "  FAIL %-32s %s wire (%s, %s) to (%s, %s)" [$net getName] $layer \
        [um $x1] [um $y1] [um $x2] [um $y2]]
    }
  }
}
foreach layer [lsort [dict keys $layer_length]] {
  puts $out [format "  %-4s %10.1f um" $layer [expr {[dict get $layer_length $layer] / double($dbu)}]]
}
puts $out "  trunk nets $trunk_nets, wires off the trunk layers $trunk_faults"
if {$trunk_nets == 0 || [dict size $layer_length] == 0} {
  puts $out "  FAIL no routed clock trunk found"
  incr trunk_faults
}
incr failures $trunk_faults

# ----------------------------------------------------------------------------
# Padding of wide cells
# ----------------------------------------------------------------------------
# Each cell with five or more signal inputs needs one free site on each side
# in its row. A free site may be another cell's padding, and filler cells
# count as free. The end of a row counts as free.
set wide_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$inputs >= 5 && ![$master isBlock]} {
      dict set wide_masters [$master getName] $inputs
    }
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] \
    [dict exists $wide_masters [$master getName]]]
}

puts $out "\n2 Padding of cells with five or more inputs (one site, [um $site_width] um)"
set wide_cells 0
set padding_faults 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x1 x2 name wide
    if {!$wide} {
      continue
    }
    incr wide_cells
    set left  [expr {$i > 0 ? $x1 - [lindex $cells $i-1 1] : ""}]
    set right [expr {$i < $count - 1 ? [lindex $cells $i+1 0] - $x2 : ""}]
    set faults {}
    if {$left ne "" && $left < $site_width} {
      lappend faults "left gap [um $left] um to [lindex $cells $i-1 2]"
    }
    if {$right ne "" && $right < $site_width} {
      lappend faults "right gap [um $right] um to [lindex $cells $i+1 2]"
    }
    if {[llength $faults]} {
      incr padding_faults
      puts $out [format "  FAIL %-48s %s" $name [join $faults ", "]]
    } else {
      puts $out [format "  pass %-48s left %s right %s" $name \
        [expr {$left eq "" ? "row end" : "[um $left] um"}] \
        [expr {$right eq "" ? "row end" : "[um $right] um"}]]
    }
  }
}
puts $out "  wide cells $wide_cells, without padding $padding_faults"
incr failures $padding_faults

# ----------------------------------------------------------------------------
# Reserved M7 tracks
# ----------------------------------------------------------------------------
# Every fourth M7 track of the level's own grid, from its first, across the
# whole outline. A wire, via or pin shape on M7 that reaches into such a
# track's width is a fault, supply straps included.
# A level that routes no higher than M6 has no M7 grid, and takes the
# platform's (x = 0.016 + 0.064 k um).
set m7 [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set grid [$block findTrackGrid $m7]
if {$grid ne "NULL"} {
  lassign [$grid getGridPatternX 0] origin lines step
} else {
  set origin [expr {round(0.016 * $dbu)}]
  set step [$m7 getPitch]
}
set period [expr {4 * $step}]

proc in_reserved {x1 x2} {
  global origin period half_width
  set first [expr {int(ceil(double($x1 - $half_width - $origin) / $period))}]
  set track [expr {$origin + $first * $period}]
  return [expr {$track - $half_width < $x2 && $x1 < $track + $half_width}]
}

puts $out "\n3 Reserved M7 tracks (x = [um $origin] + [um $period] m um)"
set m7_shapes 0
set track_faults 0
foreach net [$block getNets] {
  set shapes [wire_shapes $net]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        set name [expr {$via eq "NULL" ? [[$box getBlockVia] getName] : [$via getName]}]
        lappend shapes [list via $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        lappend shapes [list wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape kind layer x1 y1 x2 y2
    if {($kind eq "wire" && $layer ne "M7") || ($kind eq "via" && ![regexp {^VIA(67|78)} $layer])} {
      continue
    }
    incr m7_shapes
    if {[in_reserved $x1 $x2]} {
      incr track_faults
      puts $out [format "  FAIL %-32s %s %s (%s, %s) to (%s, %s)" [$net getName] $kind $layer \
        [um $x1] [um $y1] [um $x2] [um $y2]]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M7"} {
        continue
      }
      incr m7_shapes
      if {[in_reserved [$box xMin] [$box xMax]]} {
        incr track_faults
        puts $out [format "  FAIL pin %-28s (%s, %s) to (%s, %s)" [$bterm getName] \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
}
puts $out "  M7 shapes $m7_shapes, in reserved tracks $track_faults"
incr failures $track_faults
close $out

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "%s: trunk nets %d (%d wires off %s), wide cells %d (%d unpadded), M7 shapes %d (%d in reserved tracks)" \
  $level $trunk_nets $trunk_faults [join $allowed -] $wide_cells $padding_faults $m7_shapes $track_faults]
puts "report: $report"
if {$failures} {
  puts "manufacturability: FAIL ($failures violations)"
  exit 1
}
puts "manufacturability: pass"
