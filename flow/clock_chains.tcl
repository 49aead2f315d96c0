# ============================================================================
# clock_chains.tcl
# Bank clock pins brought to the strip's registers
# ============================================================================

# Each bank branch of the top's trunk may end in a chain of buffers, named
# clock_BRANCH_delay_N, that delays its bank pins so that the banks'
# registers see the clock when the strip's registers do. The tree stage
# builds the chains on placement estimates; the ECO stage sizes their cells
# again on the extracted wires, where the trunk's true delay is known.

# Mean arrival at the clock pins of the level's own registers of clk
proc strip_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "clock chains: no register of clk has an arrival"
  }
  return [expr {$total / $count}]
}

proc pin_arrival {banks} {
  set total 0.0
  foreach name $banks {
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "clock chains: $name/clk has no clock arrival"
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $banks]}]
}

# The bank's mean register latency behind its clock pin, from its final
# layout's report
proc bank_latency {file} {
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {![regexp {^registers ([0-9]+) mean_latency_slow_ps ([0-9.]+)$} $text -> count latency] \
      || $count == 0} {
    error "clock chains: no latency in $file"
  }
  return $latency
}

proc chain_cells {branch} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^clock_${branch}_delay_(\[0-9\]+)$" [$inst getName] -> index]} {
      lappend cells [list $index $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $cells] { lindex $entry 1 }]
}

# Every choice of masters for the chain's cells, with the pins' arrival
proc chain_choices {cells banks masters} {
  if {[llength $cells] == 0} {
    return [list [list {} [pin_arrival $banks]]]
  }
  set first [lindex $cells 0]
  set original [$first getMaster]
  set choices {}
  foreach master $masters {
    $first swapMaster [[ord::get_db] findMaster $master]
    foreach rest [chain_choices [lrange $cells 1 end] $banks $masters] {
      lassign $rest names arrival
      lappend choices [list [concat [list $master] $names] $arrival]
    }
  }
  $first swapMaster $original
  return $choices
}

# Sizes the chains' cells so that every branch comes nearest to one common
# arrival, itself as near the target as the branches allow. Returns the
# cells whose master changed.
proc balance_chains {branches masters target} {
  # Chain cells are dont_touch, which bars a new master, while they are sized
  set options {}
  foreach {branch banks} $branches {
    set cells [chain_cells $branch]
    foreach inst $cells {
      $inst setDoNotTouch 0
    }
    dict set options $branch [list $cells $banks [chain_choices $cells $banks $masters]]
  }

  # Candidate common arrivals: the target and every reachable arrival
  set candidates [list $target]
  dict for {branch option} $options {
    foreach choice [lindex $option 2] {
      lappend candidates [lindex $choice 1]
    }
  }
  set best_cost ""
  foreach common $candidates {
    set worst 0.0
    dict for {branch option} $options {
      set nearest ""
      foreach choice [lindex $option 2] {
        set error [expr {abs([lindex $choice 1] - $common)}]
        if {$nearest eq "" || $error < $nearest} {
          set nearest $error
        }
      }
      set worst [expr {max($worst, $nearest)}]
    }
    set cost [expr {$worst + 0.25 * abs($common - $target)}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_common $common
    }
  }

  set changed {}
  dict for {branch option} $options {
    lassign $option cells banks choices
    set best ""
    foreach choice $choices {
      set error [expr {abs([lindex $choice 1] - $best_common)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list [lindex $choice 0] $error [lindex $choice 1]]
      }
    }
    foreach inst $cells master [lindex $best 0] {
      if {[[$inst getMaster] getName] ne $master} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend changed $inst
      }
    }
    foreach inst $cells {
      $inst setDoNotTouch 1
    }
    puts [format "clock chains: %s %.1f ps (%s), common %.1f ps, target %.1f ps" \
      $branch [pin_arrival $banks] [join [lindex $best 0]] $best_common $target]
  }
  return $changed
}
