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

# An SRAM's clock comes through one buffer, or through a chain of them where
# no tree net within reach arrives early enough for one (sram_clock_options:
# first delay guess, then the chain's buffers).
if {![info exists sram_clock_options]} {
  set sram_clock_options [list [list $sram_clock_delay $sram_clock_buffer]]
}

proc build_sram_chain {index pin x y direction masters} {
  set block [ord::get_db_block]
  set step  [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set old {}
  foreach inst [$block getInsts] {
    if {[string match sram_clock_buffer_${index}_* [$inst getName]]
        || [$inst getName] eq "sram_clock_buffer_$index"} {
      lappend old $inst
    }
  }
  foreach inst $old {
    odb::dbInst_destroy $inst
  }
  set old {}
  foreach net [$block getNets] {
    if {[string match sram_clock_${index}_* [$net getName]]} {
      lappend old $net
    }
  }
  foreach net $old {
    odb::dbNet_destroy $net
  }
  if {[set net [$block findNet sram_clock_$index]] eq "NULL"} {
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    $pin connect $net
  }

  # Last stage beside the pin, earlier ones a step further out
  set count [llength $masters]
  set output $net
  for {set stage [expr {$count - 1}]} {$stage >= 0} {incr stage -1} {
    set name [expr {$stage == $count - 1 ? "sram_clock_buffer_$index" : "sram_clock_buffer_${index}_$stage"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters $stage]] $name]
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x + ($count - 1 - $stage) * $direction * $step}] $y
    $buffer setPlacementStatus PLACED
    if {$stage > 0} {
      set output [odb::dbNet_create $block sram_clock_${index}_$stage]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $output
    }
  }
  return $buffer
}

set dbu    [$block getDbUnitsPerMicron]
set reach  [expr {round($sram_clock_reach * $dbu)}]
set step   [expr {round(2.0 * $dbu)}]
set mean   [mean_register_arrival]

# Each entry: pin, first buffer of its chain, chosen option, the measured
# delay less the guessed one, the pin's location and its old net
set sram_chains {}
set index 0
foreach {pin old_net} $sram_clocks {
  set inst [$pin getInst]
  lassign [$pin getAvgXY] ok x y
  set box [$inst getBBox]
  set outside [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? $x - $step : $x + $step}]
  set direction [expr {$outside < $x ? -1 : 1}]
  set first [build_sram_chain $index $pin $outside $y $direction \
    [lrange [lindex $sram_clock_options 0] 1 end]]
  lappend sram_chains [list $pin $first 0 0.0 $outside $y $direction $old_net $index]
  incr index
}
global_connect

# The SRAMs' buffers load the tree, so the mean is taken again each pass
if {![info exists sram_clock_passes]} {
  set sram_clock_passes 2
}
for {set pass 1} {$pass <= $sram_clock_passes} {incr pass} {
  set mean [mean_register_arrival]
  set chosen {}
  foreach entry $sram_chains {
    lassign $entry pin first option offset location y direction old_net index
    lassign [$pin getAvgXY] ok x pin_y
    set nets [tree_nets $old_net]
    set best ""
    set choice 0
    foreach candidate $sram_clock_options {
      set delay [expr {[lindex $candidate 0] + $offset}]
      lassign [nearest_tree_net $nets $x $pin_y $reach [expr {$mean - $sram_clock_lead - $delay}]] net arrival
      if {$net ne ""} {
        set error [expr {abs($arrival + $delay - ($mean - $sram_clock_lead))}]
        if {$best eq "" || $error < $best_error - 0.5} {
          lassign [list $net $arrival $error $choice] best best_arrival best_error best_option
        }
      }
      incr choice
    }
    if {$best_option != $option} {
      set first [build_sram_chain $index $pin $location $y $direction \
        [lrange [lindex $sram_clock_options $best_option] 1 end]]
      global_connect
    }
    set input [$first findITerm A]
    $input disconnect
    $input connect $best
    lappend chosen [list $pin $first $best_option $offset $location $y $direction $old_net $index $best_arrival]
  }
  detailed_placement
  estimate_parasitics -placement

  set sram_chains {}
  foreach entry $chosen {
    lassign $entry pin first option offset location y direction old_net index arrival
    set measured [expr {[arrival_of [[$pin getInst] getName]/clk] - $arrival}]
    set offset [expr {$measured - [lindex $sram_clock_options $option 0]}]
    lappend sram_chains [list $pin $first $option $offset $location $y $direction $old_net $index]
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
foreach entry $sram_chains {
  lassign $entry pin first option
  set name [[$pin getInst] getName]
  set source [[[$first findITerm A] getNet] getName]
  puts $out [format "%-56s lead %6.1f ps  from %s, %d buffers" $name \
    [expr {$mean - [arrival_of $name/clk]}] $source \
    [expr {[llength [lindex $sram_clock_options $option]] - 1}]]
}
close $out
report_clock_skew >> $layout_dir/reports/clock_tree.rpt
report_clock_latency >> $layout_dir/reports/clock_tree.rpt

detailed_placement
save_stage
