# ============================================================================
# trunk_route.tcl
# Clock trunk nets routed again off the grid's stacks
# ============================================================================

# open.tcl loads both corners for the routing stages, which this is one of
set ::env(STAGE) detail_route
source $::env(FLOW_DIR)/open.tcl
set ::env(STAGE) trunk_route

set spef [file rootname $::env(INPUT_DB)].spef
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}
set ::parasitics_set 1

set tech [ord::get_db_tech]
set dbu  [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trunk nets and their steps off the clock layers
# ----------------------------------------------------------------------------
# A trunk net reaches no register, latch, clock gate or SRAM clock pin. The
# router keeps it on the clock layers as far as it can, but where a via
# stack of the grid or a neighbour's wire stands beside its track it steps
# to the next track through a short wire on the layer below (a jumper).
proc is_clock_sink {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [string match fakeram* [$master getName]]
  }
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]
}

proc trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_clock_sink [$iterm getInst]]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      lappend nets $net
    }
  }
  return $nets
}

lassign [split $clock_layers -] lowest_clock_layer highest_clock_layer
set clock_layer_names {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $lowest_clock_layer} {
    set inside 1
  }
  if {$inside} {
    lappend clock_layer_names [$layer getName]
  }
  if {[$layer getName] eq $highest_clock_layer} {
    break
  }
}
set step_layer [[$tech findLayer $lowest_clock_layer] getLowerLayer]
set step_layer [$step_layer getLowerLayer]

# Wires off the clock layers more than 2 um from the net's own pins, as the
# handover report counts them
set pin_reach [expr {round(2.0 * $dbu)}]
proc jumpers {net} {
  global clock_layer_names pin_reach
  set pins {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] in $clock_layer_names} {
      continue
    }
    set near 0
    foreach pin $pins {
      lassign $pin a b c d
      if {[$shape xMin] >= $a - $pin_reach && [$shape xMax] <= $c + $pin_reach
          && [$shape yMin] >= $b - $pin_reach && [$shape yMax] <= $d + $pin_reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

# Grid vias within a distance of a box, for the log
proc grid_vias_near {box distance} {
  lassign $box x1 y1 x2 y2
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia] || [$via xMax] < $x1 - $distance || [$via xMin] > $x2 + $distance
            || [$via yMax] < $y1 - $distance || [$via yMin] > $y2 + $distance} {
          continue
        }
        set name [expr {[$via getTechVia] ne "NULL" ? [[$via getTechVia] getName] : [[$via getBlockVia] getName]}]
        lappend found "[$net getName] $name"
      }
    }
  }
  return [lsort -unique $found]
}

proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc route_violations {file} {
  set report [open $file]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

# ----------------------------------------------------------------------------
# Rounds: keep-outs at the steps, trunk nets routed again
# ----------------------------------------------------------------------------
# Each round puts a routing obstruction on the layer below the clock layers
# around every step found, takes out the wires of the stepping trunk net and
# of the nets whose wires on that layer cross the obstruction, and routes
# them again. The trunk net then changes track on its own layers. The
# obstructions of earlier rounds stay, so that a net cannot step back to
# where it stepped before, and all go once the last route is done, since
# they only steer the router. With trunk_route_drop_rule a stepping net also
# loses its double-spacing rule, which leaves it more tracks.
layout_hook trunk_layers
set report [open $layout_dir/reports/trunk_route.rpt w]
set margin 0.6
set trunk_route_rounds 3
set trunk_route_drop_rule 0
if {[file exists $flow_dir/trunk_route_$level.tcl]} {
  source $flow_dir/trunk_route_$level.tcl
}
set obstructions {}
for {set round 1} {$round <= $trunk_route_rounds} {incr round} {
  set found {}
  foreach net [trunk_nets] {
    foreach step [jumpers $net] {
      lappend found $net $step
    }
  }
  puts $report "round $round: [expr {[llength $found] / 2}] steps off $clock_layers"
  flush $report
  if {![llength $found]} {
    break
  }

  global_route -allow_congestion
  global_route -start_incremental -allow_congestion
  set bloat [expr {round($margin * $dbu)}]
  set boxes {}
  foreach {net step} $found {
    lassign $step layer x1 y1 x2 y2
    set box [list [expr {$x1 - $bloat}] [expr {$y1 - $bloat}] [expr {$x2 + $bloat}] [expr {$y2 + $bloat}]]
    puts $report [format "  %-28s %s (%s, %s) to (%s, %s), grid vias near: %s" [$net getName] $layer \
      [um $x1] [um $y1] [um $x2] [um $y2] [join [grid_vias_near [lrange $step 1 end] [expr {round(0.5 * $dbu)}]] ", "]]
    lappend obstructions [odb::dbObstruction_create $block $step_layer {*}$box]
    lappend boxes $box
    if {$trunk_route_drop_rule} {
      $net setNonDefaultRule NULL
    }
  }

  # The nets whose wires on that layer cross an obstruction, by the first
  # obstruction each crosses, found in one pass over the nets with one shape
  # iterator: an iterator and a shape made for each net and step were never
  # freed, and on the top the stage grew past 40 GB in its second round.
  # The nets are then taken in the order of the obstructions they cross and
  # of the block, as one pass a step took them.
  set step_layer_name [$step_layer getName]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set crossing {}
  foreach other [$block getNets] {
    if {[$other getSigType] in {POWER GROUND} || [$other getWire] eq "NULL"} {
      continue
    }
    $iterator begin [$other getWire]
    set first ""
    while {$first ne "0" && [$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || ([[$via getBottomLayer] getName] ne $step_layer_name
                                && [[$via getTopLayer] getName] ne $step_layer_name)} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne $step_layer_name} {
        continue
      }
      set index 0
      foreach box $boxes {
        if {$first ne "" && $index >= $first} {
          break
        }
        if {[$shape xMax] > [lindex $box 0] && [$shape xMin] < [lindex $box 2]
            && [$shape yMax] > [lindex $box 1] && [$shape yMin] < [lindex $box 3]} {
          set first $index
          break
        }
        incr index
      }
    }
    if {$first ne ""} {
      dict lappend crossing $first $other
    }
  }
  set opened {}
  set index 0
  foreach {net step} $found {
    dict set opened [$net getName] $net
    if {[dict exists $crossing $index]} {
      foreach other [dict get $crossing $index] {
        if {![dict exists $opened [$other getName]]} {
          dict set opened [$other getName] $other
        }
      }
    }
    incr index
  }
  foreach net [dict values $opened] {
    odb::dbWire_destroy [$net getWire]
  }
  puts $report "  [llength $obstructions] obstructions on [$step_layer getName], [dict size $opened] nets routed again"
  flush $report

  global_route -end_incremental -allow_congestion
  set drc_report $layout_dir/reports/trunk_route_drc.rpt
  detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit
  set violations [route_violations $drc_report]
  for {set call 2} {$call <= 4 && $violations > 0} {incr call} {
    detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit
    set left [route_violations $drc_report]
    set falling [expr {$left < $violations}]
    set violations $left
    if {!$falling} {
      break
    }
  }
  if {$violations} {
    close $report
    write_db $layout_dir/$::env(STAGE_FILE).odb
    write_def $layout_dir/$::env(STAGE_FILE).def
    error "detailed routing of the trunk nets left $violations violations"
  }
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
set left 0
foreach net [trunk_nets] {
  foreach step [jumpers $net] {
    incr left
    lassign $step layer x1 y1 x2 y2
    puts $report [format "  left %-23s %s (%s, %s) to (%s, %s), grid vias near: %s" [$net getName] $layer \
      [um $x1] [um $y1] [um $x2] [um $y2] [join [grid_vias_near [lrange $step 1 end] [expr {round(0.5 * $dbu)}]] ", "]]
  }
}
puts $report "steps left: $left"
close $report
puts "trunk route: $left steps off $clock_layers left"
layout_hook trunk_report

# ----------------------------------------------------------------------------
# Parasitics of the new wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $layout_dir/$::env(STAGE_FILE).spef
write_spef $spef
if {[info exists trunk_open_extraction] && $trunk_open_extraction} {
  set def $layout_dir/$::env(STAGE_FILE).open.def
  write_def $def
  set log $layout_dir/logs/$::env(STAGE_FILE).open.log
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(EXTRACT_TOOL) -exit -no_init \
                -threads $::env(THREADS) $flow_dir/extract_open.tcl > $log 2>@1} message]} {
    error "open extraction failed: $message (log $log)"
  }
  file delete $def
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}

# ----------------------------------------------------------------------------
# Slew after the new routes
# ----------------------------------------------------------------------------
# The nets routed again round the obstructions can come out longer. With
# trunk_slew_rounds, each round gives the driver of every net over the slew
# limit the next stronger size of its cell, legalises, routes again the nets
# of every changed or moved cell and extracts again. On the top one such net,
# driven by an AO32x1, went round a north bank's corner and broke the limit
# at sign-off (record top_clock_lift).
if {![info exists trunk_slew_rounds]} {
  set trunk_slew_rounds 0
}
proc trunk_stronger_master {name} {
  if {![regexp {^(.*)x([0-9]+)(f?)(_ASAP7_75t_\w+)$} $name -> base drive suffix flavour]} {
    return ""
  }
  foreach step {2 3 4 5 6 8 10 12 16 20 24} {
    if {$step <= $drive} {
      continue
    }
    foreach candidate [list ${base}x$step$flavour ${base}x${step}f$flavour] {
      set master [[ord::get_db] findMaster $candidate]
      if {$master ne "NULL" && ![string match *xp* $candidate]} {
        return $master
      }
    }
  }
  return ""
}
set ::trunk_slew_buffers 0
proc trunk_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
for {set round 1} {$round <= $trunk_slew_rounds} {incr round} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]
        && [set pin [get_pins -quiet $pin_name]] ne ""} {
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
  puts "trunk route: slew round $round, [dict size $drivers] drivers of nets over the limit"
  if {![dict size $drivers]} {
    break
  }
  set before [trunk_places]
  global_route -allow_congestion
  global_route -start_incremental -allow_congestion
  set changed {}
  dict for {name inst} $drivers {
    set master [trunk_stronger_master [[$inst getMaster] getName]]
    if {$master eq "" && [info exists trunk_slew_buffer] && ![$inst isFixed] && ![$inst isDoNotTouch]} {
      # A driver without a stronger size gets a buffer beside it, which
      # drives the net's old loads over a new route
      set output [$inst getFirstOutput]
      set net [$output getNet]
      set buffer_name trunk_slew_buffer_${round}_[incr ::trunk_slew_buffers]
      set inner [odb::dbNet_create $block ${buffer_name}_net]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_slew_buffer] $buffer_name]
      $output disconnect
      $output connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      puts "trunk route: $name ([[$inst getMaster] getName]) has no stronger size; $buffer_name ($trunk_slew_buffer) drives [$net getName]"
      dict set changed $name 1
      dict set changed $buffer_name 1
      continue
    }
    if {$master eq "" || [$inst isFixed] || [$inst isDoNotTouch]} {
      puts "trunk route: $name ([[$inst getMaster] getName]) has no stronger size here"
      continue
    }
    puts "trunk route: $name [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
    dict set changed $name 1
  }
  if {![dict size $changed]} {
    global_route -end_incremental -allow_congestion
    break
  }
  global_connect
  detailed_placement
  dict for {name place} [trunk_places] {
    if {![dict exists $before $name] || [dict get $before $name] ne $place} {
      dict set changed $name 1
    }
  }
  set opened 0
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr opened
      }
    }
  }
  puts "trunk route: [dict size $changed] cells changed or moved, $opened nets routed again"
  global_route -end_incremental -allow_congestion
  set drc_report $layout_dir/reports/trunk_route_drc.rpt
  detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit
  set violations [route_violations $drc_report]
  for {set call 2} {$call <= 4 && $violations > 0} {incr call} {
    detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit
    set left [route_violations $drc_report]
    set falling [expr {$left < $violations}]
    set violations $left
    if {!$falling} {
      break
    }
  }
  if {$violations} {
    write_db $layout_dir/$::env(STAGE_FILE).odb
    write_def $layout_dir/$::env(STAGE_FILE).def
    error "detailed routing after the slew round left $violations violations"
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {[info exists trunk_open_extraction] && $trunk_open_extraction} {
    set def $layout_dir/$::env(STAGE_FILE).open.def
    write_def $def
    if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(EXTRACT_TOOL) -exit -no_init \
                  -threads $::env(THREADS) $flow_dir/extract_open.tcl > $log 2>@1} message]} {
      error "open extraction failed: $message (log $log)"
    }
    file delete $def
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}

save_stage
