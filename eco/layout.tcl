# ============================================================================
# layout.tcl
# Release 1.1 bank ECO on the released routed database
# ============================================================================

# Both corners, as for the routing stages
set ::env(STAGE) detail_route
source $::env(FLOW_DIR)/open.tcl
set ::env(STAGE) eco_1_1

# Repair margins, in ps
set eco_repair_rounds  3
set eco_setup_margin  25
set eco_hold_margin    5

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc inst_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc route_violations {file} {
  set report [open $file]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

proc eco_worst_slack {kind} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Fill out, guides back
# ----------------------------------------------------------------------------
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells taken out"

set pins_before   [net_pins]
set places_before [inst_places]

# The routed database keeps no guides, so the nets are routed globally again
# on the same placement before the incremental session starts
layout_hook trunk_layers
global_route -allow_congestion
global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------
layout_hook eco/update_netlist
read_constraints

set added {}
set removed {}
set changed {}
set places_after [inst_places]
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend added $name
  } elseif {[lindex [dict get $places_before $name] 0] ne [lindex $place 0]} {
    lappend changed $name
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend removed $name
  }
}
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $changed] changed master"

# Only the new cells are legalised: every other cell is locked meanwhile
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set out [open $layout_dir/reports/eco_cells.txt w]
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $out [format "added   %-28s %-24s %.3f %.3f" $name [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach name $removed {
  lassign [dict get $places_before $name] master x y
  puts $out [format "removed %-28s %-24s %.3f %.3f" $name $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach name $changed {
  puts $out [format "resized %-28s %s -> %s" $name [lindex [dict get $places_before $name] 0] \
    [[[$block findInst $name] getMaster] getName]]
}
close $out

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Wires of every net whose pins changed, or whose cells moved or changed
# size, are taken out and routed again
proc open_touched_nets {pins_before places_before file} {
  set block [ord::get_db_block]
  set places [inst_places]
  set rerouted 0
  set out [open $file a]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set names {}
    set touched [expr {![dict exists $pins_before $name]}]
    foreach iterm [$net getITerms] {
      set inst [[$iterm getInst] getName]
      lappend names $inst/[[$iterm getMTerm] getName]
      if {![dict exists $places_before $inst] || [dict get $places_before $inst] ne [dict get $places $inst]} {
        set touched 1
      }
    }
    if {!$touched && [lsort $names] ne [dict get $pins_before $name]} {
      set touched 1
    }
    if {$touched} {
      puts $out $name
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  close $out
  return $rerouted
}

proc route_and_extract {} {
  global layout_dir route_time_limit platform_dir corners
  global_route -end_incremental -allow_congestion
  set drc_report $layout_dir/reports/eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit
  set violations [route_violations $drc_report]
  for {set call 2} {$call <= 4 && $violations > 0} {incr call} {
    detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit
    set left [route_violations $drc_report]
    puts "eco: detailed route, call $call: $violations to $left violations"
    set violations $left
  }
  if {$violations} {
    save_stage
    error "the ECO's detailed route left $violations violations"
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $layout_dir/$::env(STAGE_FILE).spef
  write_spef $spef
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
  set ::parasitics_set 1
}

file delete $layout_dir/reports/eco_nets.txt
puts "eco: [open_touched_nets $pins_before $places_before $layout_dir/reports/eco_nets.txt] nets to route"
route_and_extract
puts [format "eco: setup %.1f ps, hold %.1f ps after the route" [eco_worst_slack max] [eco_worst_slack min]]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The new gates come from synthesis unsized, on paths that layout repair had
# shortened in release 1.0. Repair may size and buffer; cells that it leaves
# alone are locked while the placement is legalised, so only its own cells
# move.
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  set setup [eco_worst_slack max]
  set hold [eco_worst_slack min]
  if {$setup >= 0 && $hold >= 0} {
    break
  }
  set pins_before   [net_pins]
  set places_before [inst_places]
  global_route -start_incremental -allow_congestion
  if {$setup < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  set places [inst_places]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq [dict get $places $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: repair $round, [open_touched_nets $pins_before $places_before $layout_dir/reports/eco_nets.txt] nets to route"
  route_and_extract
  puts [format "eco: setup %.1f ps, hold %.1f ps after repair %d" [eco_worst_slack max] [eco_worst_slack min] $round]
}
report_checks -path_delay max -group_path_count 5 -digits 1 > $layout_dir/reports/eco_setup.paths
report_checks -path_delay min -group_path_count 5 -digits 1 > $layout_dir/reports/eco_hold.paths

save_stage
