# ============================================================================
# clock_flavours.tcl
# Bank clock pins balanced by threshold flavour on the final wires
# ============================================================================

# The ECO sizes the chains before its routes, and a chain that it shortens
# is timed there on its old wires: on one top the north pins, read at
# 296 ps in the ECO, came at 275 ps on the final wires against 298 ps for
# the south ones, and the spread over the banks' registers was 110 ps
# against 100 (record bank_outline). On the final wires each branch's trunk
# cell and chain cells may therefore take another threshold flavour of the
# same cell, which moves no pin, cell or wire, so that the branches' figures
# (arrival plus factor times the slew above the reference) meet at one
# common figure as near the target as they allow.
proc lift_flavours {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> base flavour]} {
    return [list $name]
  }
  set names {}
  foreach flavour {R L SL} {
    if {[[ord::get_db] findMaster $base$flavour] ne "NULL"} {
      lappend names $base$flavour
    }
  }
  return $names
}

proc lift_flavour_trials {cells banks factor reference} {
  if {[llength $cells] == 0} {
    set arrival [pin_arrival $banks]
    set slew [lift_pin_slew $banks]
    return [list [list {} [expr {$arrival + $factor * ($slew - $reference)}] $arrival $slew]]
  }
  set first [lindex $cells 0]
  set original [$first getMaster]
  set trials {}
  foreach master [lift_flavours $first] {
    $first swapMaster [[ord::get_db] findMaster $master]
    foreach rest [lift_flavour_trials [lrange $cells 1 end] $banks $factor $reference] {
      lappend trials [concat [list [concat [list $master] [lindex $rest 0]]] [lrange $rest 1 end]]
    }
  }
  $first swapMaster $original
  return $trials
}

proc balance_pins_by_flavour {branches target factor reference} {
  set block [ord::get_db_block]
  set options {}
  foreach {branch banks} $branches {
    set trunk [$block findInst clock_$branch]
    if {$trunk eq "NULL"} {
      error "clock flavours: no trunk cell clock_$branch"
    }
    set cells [concat [list $trunk] [chain_cells $branch]]
    foreach inst $cells {
      $inst setDoNotTouch 0
    }
    puts [format "clock flavours: %s %.1f ps with %.1f ps of slew before" $branch \
      [pin_arrival $banks] [lift_pin_slew $banks]]
    dict set options $branch [list $cells $banks [lift_flavour_trials $cells $banks $factor $reference]]
  }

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

  set changed 0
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
        incr changed
      }
      $inst setDoNotTouch 1
    }
    puts [format "clock flavours: %s %.1f ps with %.1f ps of slew (%s), figure %.1f ps, common %.1f ps, target %.1f ps" \
      $branch [pin_arrival $banks] [lift_pin_slew $banks] [join [lindex $best 0]] [lindex $best 1] $best_common $target]
  }
  return $changed
}
