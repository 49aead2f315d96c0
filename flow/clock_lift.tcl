# ============================================================================
# clock_lift.tcl
# Late branches of the strip's clock tree sped up by a faster threshold flavour
# ============================================================================

# The tree stage balances the strip's tree on placement estimates. On the
# extracted wires of the routed top, the branches behind clock gates and part
# of the strip's east half reach their registers 30 to 50 ps after the others
# (record top_clock_lift), and the latest of them sets the insertion from the
# corner pin. The ECO gives the clock cells of such branches the next faster
# threshold flavour of the same cell (R to L, L to SL), whose layout differs
# only in its implant layer, so that no pin, place or wire changes and the
# arrivals stay exact on the wires already extracted. A cell is sped up only
# while its latest register comes after clock_lift_cap and its earliest after
# clock_lift_floor, so that a branch that also reaches early registers is
# left alone; rounds repeat while a cell changes. Arrivals are read on the
# wires as the open extractor, which sign-off runs, gives them.

# A clock cell of the strip's tree: a buffer that the tree builder built for
# the strip's net or behind one of its clock gates, or a clock gate. The APB
# clock's tree and the hand-built trunk are left alone.
proc lift_clock_cell {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *apb_pclk* $name] || [$inst isDoNotTouch]} {
    return 0
  }
  return [expr {[string match ICG* $master] || ([string match clkbuf_* $name] && [string match BUF* $master])}]
}

# Clock output of a buffer or a clock gate
proc lift_clock_output {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

proc lift_arrival {iterm} {
  set inst [$iterm getInst]
  set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} {
    error "clock lift: no timing pin for [$inst getName]"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# Earliest and latest late arrival over the flip-flops behind a clock
# output, through buffers and clock gates, and whether a macro's clock pin
# lies behind it. A branch that reaches a macro is not changed, since the
# SRAMs' clocks lead the flip-flops on purpose.
proc lift_branch_span {output} {
  set net [$output getNet]
  set earliest ""
  set latest ""
  set macro 0
  if {$net eq "NULL"} {
    return [list $earliest $latest $macro]
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || [$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock]} {
      set macro 1
      continue
    }
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match BUF* $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
      lassign [lift_branch_span [lift_clock_output $inst]] first last below_macro
      set macro [expr {$macro || $below_macro}]
    } elseif {$pin eq "CLK"} {
      set first [lift_arrival $iterm]
      set last $first
    } else {
      continue
    }
    if {$first ne "" && ($earliest eq "" || $first < $earliest)} {
      set earliest $first
    }
    if {$last ne "" && ($latest eq "" || $last > $latest)} {
      set latest $last
    }
  }
  return [list $earliest $latest $macro]
}

# The same cell in the next faster threshold flavour, or nothing
proc lift_faster_master {name} {
  foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slower $name]} {
      set master [[ord::get_db] findMaster [string range $name 0 end-[string length $slower]]$faster]
      if {$master ne "NULL"} {
        return $master
      }
      return ""
    }
  }
  return ""
}

# The hand-built trunk's cells, which every register of clk lies behind,
# take the next faster flavour too, named in clock_lift_trunk: the whole
# tree then comes earlier, the strip's and the banks' registers alike, so
# that no skew between them changes. On one top the lift of the late
# branches alone left the strip's latest register at 597.1 ps (record
# bank_outline).
proc lift_trunk {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock lift: no trunk cell $name"
    }
    set master [lift_faster_master [[$inst getMaster] getName]]
    if {$master eq ""} {
      continue
    }
    puts [format "clock lift: trunk %s %s to %s" $name [[$inst getMaster] getName] [$master getName]]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1
  }
}

# Speeds up the clock cells of the late branches, in rounds, and returns the
# number of cells changed
proc lift_late_branches {cap floor rounds} {
  set block [ord::get_db_block]
  set changed 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set swaps {}
    foreach inst [$block getInsts] {
      if {![lift_clock_cell $inst]} {
        continue
      }
      set master [lift_faster_master [[$inst getMaster] getName]]
      if {$master eq ""} {
        continue
      }
      lassign [lift_branch_span [lift_clock_output $inst]] earliest latest macro
      if {$macro || $latest eq "" || $latest <= $cap || $earliest <= $floor} {
        continue
      }
      lappend swaps [list $inst $master $earliest $latest]
    }
    foreach swap $swaps {
      lassign $swap inst master earliest latest
      puts [format "clock lift: round %d, %s %s to %s, registers %.1f to %.1f ps" $round \
        [$inst getName] [[$inst getMaster] getName] [$master getName] $earliest $latest]
      $inst swapMaster $master
    }
    incr changed [llength $swaps]
    puts "clock lift: round $round changed [llength $swaps] cells"
    if {![llength $swaps]} {
      break
    }
  }
  puts [format "clock lift: latest register of the level at %.1f ps" [lift_latest_register]]
  return $changed
}

# Latest arrival at the clock pins of the level's own registers of clk
proc lift_latest_register {} {
  set latest ""
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 \
        && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    error "clock lift: no register of clk has an arrival"
  }
  return $latest
}

# Parasitics of the input database by the open extractor, read for every
# corner of the session
proc lift_open_parasitics {} {
  global layout_dir platform_dir corners flow_dir
  set def $layout_dir/$::env(STAGE_FILE).start.def
  set spef $layout_dir/$::env(STAGE_FILE).start.spef
  write_def $def
  set log $layout_dir/logs/$::env(STAGE_FILE).start.log
  if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(EXTRACT_TOOL) -exit -no_init \
                -threads $::env(THREADS) $flow_dir/extract_open.tcl > $log 2>@1} message]} {
    error "open extraction of the input failed: $message (log $log)"
  }
  file delete $def
  foreach corner $corners {
    if {[llength $corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
}

# ----------------------------------------------------------------------------
# Bank clock chains balanced on the edge at the pins too
# ----------------------------------------------------------------------------
# The chains are sized for their pins' arrival (clock_chains.tcl), but a
# slow edge at a bank's clock pin delays the bank's own tree: on one trial
# the south banks' registers came 7.4 ps later behind their pins than the
# north ones' (267.7 against 260.3 ps), with 63.7 against 26.8 ps of slew
# at the pins (record top_clock_lift). Each branch is therefore judged by
# its pins' arrival plus factor times their slew above a reference, and the
# branches are balanced on that figure as clock_chains.tcl balances them on
# the arrival alone.
proc lift_pin_slew {banks} {
  set worst 0.0
  foreach name $banks {
    set slew [get_property [get_pins $name/clk] slew_max]
    if {![string is double -strict $slew]} {
      error "clock lift: $name/clk has no slew"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

proc lift_chain_trials {cells banks masters factor reference} {
  if {[llength $cells] == 0} {
    set arrival [pin_arrival $banks]
    set slew [lift_pin_slew $banks]
    return [list [list {} [expr {$arrival + $factor * ($slew - $reference)}] $arrival $slew]]
  }
  set first [lindex $cells 0]
  set original [$first getMaster]
  set trials {}
  foreach master $masters {
    $first swapMaster [[ord::get_db] findMaster $master]
    foreach rest [lift_chain_trials [lrange $cells 1 end] $banks $masters $factor $reference] {
      lappend trials [concat [list [concat [list $master] [lindex $rest 0]]] [lrange $rest 1 end]]
    }
  }
  $first swapMaster $original
  return $trials
}

# The tree stage builds a chain's stages on placement estimates, which read
# the trunk's long wires far faster than the extracted ones: on one top the
# chains came to 275 ps at the tree stage and to 348 and 356 ps on the
# routed wires, four and three stages long, where no choice of masters could
# bring them to the 299 ps that the insertion limit leaves (record
# bank_outline). While even the chain's fastest masters leave the branch's
# figure above the target by more than the tolerance, the stage before the
# last is taken out, and its input net drives the last stage. The chain's
# cells stand side by side, so the new connection is short; the net's
# wires are routed again with the other nets whose pins changed.
proc lift_shorten_chain {branch banks masters target factor reference tolerance} {
  set block [ord::get_db_block]
  while {1} {
    set cells [chain_cells $branch]
    if {[llength $cells] < 2} {
      return
    }
    foreach inst $cells {
      $inst setDoNotTouch 0
    }
    set fastest ""
    foreach trial [lift_chain_trials $cells $banks $masters $factor $reference] {
      if {$fastest eq "" || [lindex $trial 1] < $fastest} {
        set fastest [lindex $trial 1]
      }
    }
    if {$fastest <= $target + $tolerance} {
      return
    }
    set drop [lindex $cells end-1]
    set last [lindex $cells end]
    set in_net [[$drop findITerm A] getNet]
    set out_net [[$drop findITerm Y] getNet]
    foreach object [list $in_net $out_net $drop $last] {
      $object setDoNotTouch 0
    }
    [$last findITerm A] disconnect
    [$drop findITerm A] disconnect
    [$drop findITerm Y] disconnect
    [$last findITerm A] connect $in_net
    puts [format "clock chains: %s takes out %s, since its fastest figure is %.1f ps against %.1f ps" \
      $branch [$drop getName] $fastest $target]
    odb::dbInst_destroy $drop
    odb::dbNet_destroy $out_net
    $in_net setDoNotTouch 1
  }
}

# Returns the cells whose master changed
proc balance_chains_on_edge {branches masters target factor reference {tolerance 5.0}} {
  foreach {branch banks} $branches {
    lift_shorten_chain $branch $banks $masters $target $factor $reference $tolerance
  }
  set options {}
  foreach {branch banks} $branches {
    set cells [chain_cells $branch]
    foreach inst $cells {
      $inst setDoNotTouch 0
    }
    dict set options $branch [list $cells $banks [lift_chain_trials $cells $banks $masters $factor $reference]]
  }

  # Candidate common figures: the target and every reachable one
  set candidates [list $target]
  dict for {branch option} $options {
    foreach trial [lindex $option 2] {
      lappend candidates [lindex $trial 1]
    }
  }
  set best_cost ""
  foreach common $candidates {
    set worst 0.0
    dict for {branch option} $options {
      set nearest ""
      foreach trial [lindex $option 2] {
        set error [expr {abs([lindex $trial 1] - $common)}]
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
    lassign $option cells banks trials
    set best ""
    foreach trial $trials {
      if {$best eq "" || abs([lindex $trial 1] - $best_common) < abs([lindex $best 1] - $best_common)} {
        set best $trial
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
    puts [format "clock chains: %s %.1f ps with %.1f ps of slew (%s), figure %.1f ps, common %.1f ps, target %.1f ps" \
      $branch [pin_arrival $banks] [lift_pin_slew $banks] [join [lindex $best 0]] [lindex $best 1] $best_common $target]
  }
  return $changed
}
