# ============================================================================
# eco.tcl
# Timing repair on the routed database, routed again
# ============================================================================

# open.tcl loads both corners for the routing stages, which the ECO is one of
set ::env(STAGE) detail_route
source $::env(FLOW_DIR)/open.tcl
set ::env(STAGE) eco
source $flow_dir/eco_$level.tcl

# ----------------------------------------------------------------------------
# Extracted parasitics of the routed wires
# ----------------------------------------------------------------------------
set spef [file rootname $::env(INPUT_DB)].spef
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}
# Where the ECO speeds up late branches of the clock tree, it reads the
# routed wires as the open extractor, which sign-off runs, gives them
if {[info exists clock_lift_cap]} {
  source $flow_dir/clock_lift.tcl
  lift_open_parasitics
}
set ::parasitics_set 1

report_checks -path_delay min_max -group_path_count 5 -digits 1 \
  > $layout_dir/reports/eco_before.paths

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Pins and places before the repair, so that the nets it touches can be told
# apart afterwards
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
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

set pins_before [net_pins]
set places_before [inst_places]

# The routed database keeps no guides, so the nets are routed globally again
# on the same placement before the incremental session starts
layout_hook trunk_layers
global_route -allow_congestion
global_route -start_incremental -allow_congestion
if {[info exists clock_lift_trunk]} {
  lift_trunk $clock_lift_trunk
}
if {[info exists clock_lift_cap]} {
  lift_late_branches $clock_lift_cap $clock_lift_floor $clock_lift_rounds
}
# Bank clock chains sized on the extracted wires. Their cells are fixed
# in place, so they are let move only while legalised.
set sized_cells {}
set chain_cells {}
if {[info exists clock_pin_branches]} {
  source $flow_dir/clock_chains.tcl
  set target [expr {[strip_register_mean] - [bank_latency $bank_views/reports/register_latency.rpt]}]
  # The banks' pins are held early enough that their latest registers meet
  # the insertion limit
  if {[info exists clock_pin_latest] && $target > $clock_pin_latest} {
    puts [format "clock chains: target %.1f ps held to %.1f ps" $target $clock_pin_latest]
    set target $clock_pin_latest
  }
  if {[info exists clock_pin_slew_factor]} {
    set balanced [balance_chains_on_edge $clock_pin_branches $clock_pin_buffers $target \
      $clock_pin_slew_factor $clock_pin_slew_reference $clock_pin_tolerance]
  } else {
    set balanced [balance_chains $clock_pin_branches $clock_pin_buffers $target]
  }
  foreach inst $balanced {
    dict set sized_cells [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[string match clock_*_delay_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
      lappend chain_cells $inst
    }
  }
}

# Slew: the driver of each net with a pin over its limit is sized up, one
# step a round. The placement repair, run here, added 2,579 buffers for long
# wires to the routed top and left 50 shorts over the node SRAMs.
proc stronger_master {name} {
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

# A cell sized here keeps its place but not its pins, so its nets are
# routed again like those of a moved cell
for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set sized 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    set master [stronger_master [[$inst getMaster] getName]]
    if {$master ne ""} {
      $inst swapMaster $master
      dict set sized_cells $name 1
      incr sized
    }
  }
  puts "eco: slew round $round, [dict size $drivers] drivers of failing nets, $sized sized up"
  if {$sized == 0} {
    break
  }
}
# Slew and capacitance on the extracted wires. Estimates before routing put
# the slew of long nets in the strip at a quarter to a half of what
# extraction finds, so only here are those nets known. Only nets over a
# limit get buffers or a larger driver.
if {$eco_design_repair} {
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Input ports are budgeted from the mean clock arrival of the level's own
# registers. In the chip the banks' registers count too, and at the fast
# corner they lead the top's, so paths from the inputs are repaired once more
# with an earlier launch.
if {[info exists eco_input_hold_margin] && $eco_input_hold_margin > 0} {
  set held_inputs [get_ports -filter "direction == input" $eco_input_hold_ports]
  set reference [at_mean_arrival $eco_input_hold_clock]
  set_input_delay {*}$reference -min [expr {-$eco_input_hold_margin}] $held_inputs
  repair_timing -hold -hold_margin $eco_hold_margin
  set_input_delay {*}$reference -min 0 $held_inputs
}

# Every port meets a buffer. Repair can take out the buffer of a port or
# drive it from a gate, so each port is checked again after it.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {!$eco_port_buffers || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      lappend cells [[[$iterm getInst] getMaster] getName]
    }
  }
  set gates 0
  foreach cell $cells {
    if {![regexp {^(BUF|INV|HB)} $cell]} {
      incr gates
    }
  }
  if {$gates > 0} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
      -buffer_name eco_port_buffer -net_name [$bterm getName]_eco
    incr port_buffers
  }
}
puts "eco: $port_buffers port buffers added"
detailed_placement
check_placement -verbose
foreach inst $chain_cells {
  $inst setPlacementStatus FIRM
}

# Nets over the slew limit whose wires run far beyond their pins' box were
# pushed round by the detailed router (on the top, through the column channel
# and the strip, with straight M7 guides over a north bank). Their wires are
# taken out too and routed again among the settled ones.
proc wire_length {net} {
  set length 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      incr length [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  return $length
}

proc pin_box_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc slew_violator_nets {} {
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set names {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin ne ""} {
      dict set names [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $names]
}

proc is_detour {net} {
  set box [pin_box_length $net]
  return [expr {$::eco_detour_ratio > 0 && $box > 0 && [wire_length $net] > $::eco_detour_ratio * $box}]
}

if {![info exists eco_detour_ratio]} {
  set eco_detour_ratio 0
}
set detoured {}
foreach name [slew_violator_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [is_detour $net]} {
    dict set detoured $name 1
  }
}
puts "eco: [dict size $detoured] detoured nets over the slew limit"

# Wires of every net whose pins changed or whose cells moved are taken out,
# and routed again with the new nets
proc open_touched_nets {pins_before places_before moved detoured} {
  dict for {name place} [inst_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      dict set moved $name 1
    }
  }
  set rerouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name] || [dict exists $detoured $name]}]
    if {!$touched} {
      set names {}
      foreach iterm [$net getITerms] {
        set inst [[$iterm getInst] getName]
        lappend names $inst/[[$iterm getMTerm] getName]
        if {[dict exists $moved $inst]} {
          set touched 1
        }
      }
      if {[lsort $names] ne [dict get $pins_before $name]} {
        set touched 1
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [dict size $moved] cells moved or added, $rerouted routed nets opened"
}

proc route_violations {file} {
  set report [open $file]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

proc route_opened_nets {} {
  global layout_dir route_time_limit
  set drc_report $layout_dir/reports/eco_drc.rpt
  detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit
  set violations [route_violations $drc_report]
  for {set call 2} {$call <= 4 && $violations > 0} {incr call} {
    detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit
    set left [route_violations $drc_report]
    puts "eco detailed route, call $call: $violations to $left violations"
    set falling [expr {$left < $violations}]
    set violations $left
    if {!$falling} {
      break
    }
  }
  if {$violations} {
    write_db $layout_dir/$::env(STAGE_FILE).odb
    write_def $layout_dir/$::env(STAGE_FILE).def
    error "the ECO's detailed route left $violations violations"
  }
}

if {![info exists eco_open_extraction]} {
  set eco_open_extraction 0
}

# The layout tool's extraction splits a long straight wire into short pieces,
# and sign-off's lumps the wire's capacitance at one end of it. On the top's
# nets across a north bank sign-off thus read 20 to 25% more slew than the
# ECO saw. With eco_open_extraction the open extractor, which sign-off runs,
# reads the routed wires too, and its parasitics are the ones kept.
proc extract_routes {} {
  global layout_dir platform_dir corners flow_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $layout_dir/$::env(STAGE_FILE).spef
  write_spef $spef
  if {$::eco_open_extraction} {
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
}

open_touched_nets $pins_before $places_before $sized_cells $detoured
global_route -end_incremental -allow_congestion
route_opened_nets
extract_routes

# ----------------------------------------------------------------------------
# Touch-up on the new extraction
# ----------------------------------------------------------------------------
# Nets still over the slew limit are routed again if they took a detour, and
# otherwise get their driver one size up. Setup and hold are repaired again
# on the extracted wires, since the first repair saw its new nets only as
# global routes: on the top a chain of seven buffers that it added from a
# node SRAM came out 54 ps slower once routed.
if {![info exists eco_touchup_rounds]} {
  set eco_touchup_rounds 0
}
if {![info exists eco_slew_layers]} {
  set eco_slew_layers ""
}
set slew_rerouted {}
proc eco_worst_slack {kind} {
  set worst 0
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
for {set round 1} {$round <= $eco_touchup_rounds} {incr round} {
  set nets [slew_violator_nets]
  set setup [eco_worst_slack max]
  set hold [eco_worst_slack min]
  puts "eco: touch-up $round starts with setup $setup, hold $hold, [llength $nets] nets over the slew limit"
  if {![llength $nets] && $setup >= 0 && $hold >= 0} {
    break
  }
  set pins_before [net_pins]
  set places_before [inst_places]
  global_route -start_incremental -allow_congestion
  set detoured {}
  set sized_cells {}
  set slew_layer_nets {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    # A detour is routed again once; a net still over the limit after that
    # is treated like one that runs its course
    if {[is_detour $net] && ![dict exists $slew_rerouted $name]} {
      dict set detoured $name 1
      dict set slew_rerouted $name 1
      continue
    }
    # A net that runs its course and still breaks the limit is held to the
    # upper layers and routed again, since on the top the router had taken
    # such a net through 40 um of steps on M2 and M3 in the strip
    if {$eco_slew_layers ne ""} {
      dict set detoured $name 1
      lappend slew_layer_nets $name
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isFixed]} {
      continue
    }
    set master [stronger_master [[[$driver getInst] getMaster] getName]]
    if {$master ne ""} {
      [$driver getInst] swapMaster $master
      dict set sized_cells [[$driver getInst] getName] 1
    }
  }
  puts "eco: touch-up $round, [llength $nets] nets over the slew limit,\
    [dict size $detoured] routed again, [dict size $sized_cells] drivers sized up"
  # Same footprints only, with no buffer and no move: a full repair here
  # moved 2,228 cells on the top, and the route then kept 46 shorts on M6
  if {$setup < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -match_cell_footprint \
      -skip_buffering -skip_buffer_removal -skip_cell_moves
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  detailed_placement
  if {[llength $slew_layer_nets]} {
    layout_hook slew_layers
  }
  open_touched_nets $pins_before $places_before $sized_cells $detoured
  global_route -end_incremental -allow_congestion
  route_opened_nets
  extract_routes
}

save_stage
