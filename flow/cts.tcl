# ============================================================================
# cts.tcl
# Clock tree of the level, SRAM clock pins hung on it
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a tree of their own, clocked well
# before the registers, and hold repair would then buffer every SRAM input.
# Their clock pins leave the clock net and come back on the register tree.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# A level with a trunk of its own builds it in cts_LEVEL.tcl
set_wire_rc -clock -layer $cts_wire_layer
if {[file exists $flow_dir/cts_$level.tcl]} {
  source $flow_dir/cts_$level.tcl
} else {
  clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_span \
    -max_skew $cts_max_skew
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins back on the tree
# ----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, fed from the tree
# net whose arrival, with the buffer, comes nearest to the registers' mean
# arrival less the lead. A leaf buffer is never loaded with the SRAM's pin,
# which would make its own registers late. The choice is made twice, the
# second time with the buffer delay that the first one measured.
proc arrival_of {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [arrival_of [get_full_name $pin]]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# The net that a tree net was built from: up through the tree's buffers to
# the clock port or the output of a clock gate
proc gate_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    if {[string match sram_clock_buffer_* [$driver getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Tree nets below one root: {net arrival points}, the points being the
# driver and the sinks
proc tree_nets {root} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [gate_root $net] ne $root} {
      continue
    }
    # The top's hand-built trunk and bank branches are no place for an SRAM
    if {[string match clock_* [$net getName]]} {
      continue
    }
    set arrival ""
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        continue
      }
      lappend points [list $x $y]
      if {[$iterm isOutputSignal]} {
        set arrival [arrival_of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$arrival ne ""} {
      lappend found [list $net $arrival $points]
    }
  }
  return $found
}

proc nearest_tree_net {nets x y reach target} {
  set best ""
  set best_error ""
  foreach entry $nets {
    lassign $entry net arrival points
    set near 0
    foreach point $points {
      lassign $point px py
      if {abs($px - $x) + abs($py - $y) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    set error [expr {abs($arrival - $target)}]
    if {$best eq "" || $error < $best_error} {
      lassign [list $net $error $arrival] best best_error best_arrival
    }
  }
  return [list $best $best_arrival]
}

set dbu    [$block getDbUnitsPerMicron]
set reach  [expr {round($sram_clock_reach * $dbu)}]
set step   [expr {round(2.0 * $dbu)}]
set master [[ord::get_db] findMaster $sram_clock_buffer]
set mean   [mean_register_arrival]

set sram_buffers {}
set roots {}
set index 0
foreach {pin old_net} $sram_clocks {
  set inst [$pin getInst]
  lassign [$pin getAvgXY] ok x y
  set box [$inst getBBox]
  set outside [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? $x - $step : $x + $step}]

  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $outside $y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $pin $buffer $sram_clock_delay
  dict set roots $pin $old_net
  incr index
}
global_connect

foreach pass {1 2} {
  set choices {}
  foreach {pin buffer delay} $sram_buffers {
    lassign [$pin getAvgXY] ok x y
    set nets [tree_nets [dict get $roots $pin]]
    lassign [nearest_tree_net $nets $x $y $reach [expr {$mean - $sram_clock_lead - $delay}]] net arrival
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    lappend choices $pin $buffer $arrival
  }
  detailed_placement
  estimate_parasitics -placement

  set sram_buffers {}
  foreach {pin buffer arrival} $choices {
    set measured [arrival_of [[$pin getInst] getName]/clk]
    lappend sram_buffers $pin $buffer [expr {$measured - $arrival}]
  }
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
odb::dbBoolProperty_create $block clock_tree_built 1
read_constraints
estimate_parasitics -placement

set mean [mean_register_arrival]
set out [open $layout_dir/reports/clock_tree.rpt w]
puts $out [format "register mean arrival, slow corner: %.1f ps" $mean]
foreach {pin buffer delay} $sram_buffers {
  set name [[$pin getInst] getName]
  set source [[[$buffer findITerm A] getNet] getName]
  puts $out [format "%-56s lead %6.1f ps  from %s" $name \
    [expr {$mean - [arrival_of $name/clk]}] $source]
}
close $out
report_clock_skew >> $layout_dir/reports/clock_tree.rpt
report_clock_latency >> $layout_dir/reports/clock_tree.rpt

detailed_placement
save_stage
