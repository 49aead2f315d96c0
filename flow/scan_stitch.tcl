# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement, one clock per chain
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock of each scan flop
# ----------------------------------------------------------------------------
# The clock pin is traced back through clock gates and buffers to its port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set flops_of_clock {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  dict lappend flops_of_clock $root $inst
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Flops are sorted along a snake of horizontal bands, and the sorted list is
# cut into equal chains, so each chain covers a compact stretch of the core.
set core [$block getCoreArea]
set band [expr {10 * $dbu}]

proc snake_key {inst} {
  global band core
  lassign [$inst getLocation] x y
  set row [expr {($y - [$core yMin]) / $band}]
  if {$row % 2} {
    set x [expr {[$core xMax] - $x}]
  }
  return [list $row $x]
}

proc compare_snake {a b} {
  lassign $a row_a x_a
  lassign $b row_b x_b
  if {$row_a != $row_b} {
    return [expr {$row_a < $row_b ? -1 : 1}]
  }
  return [expr {$x_a < $x_b ? -1 : ($x_a > $x_b ? 1 : 0)}]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name not found"
  }
  return $bterm
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set report {}
foreach {clock chains} $scan_chains {
  if {![dict exists $flops_of_clock $clock]} {
    error "no scan flop on clock $clock"
  }
  set keyed {}
  foreach inst [dict get $flops_of_clock $clock] {
    lappend keyed [list [snake_key $inst] $inst]
  }
  set ordered {}
  foreach item [lsort -command compare_snake -index 0 $keyed] {
    lappend ordered [lindex $item 1]
  }

  set count [llength $ordered]
  set chain_count [llength $chains]
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $count / $chain_count}]
    set last  [expr {($k + 1) * $count / $chain_count - 1}]
    set chain [lrange $ordered $first $last]
    set index [lindex $chains $k]

    # A chain never ends on a synchroniser's first stage
    set tail [expr {[llength $chain] - 1}]
    while {$tail > 0 && [matches_any [[lindex $chain $tail] getName] $sync_first_stage]} {
      incr tail -1
    }
    if {$tail < [llength $chain] - 1} {
      set chain [concat [lrange $chain 0 [expr {$tail - 1}]] \
        [lrange $chain [expr {$tail + 1}] end] [list [lindex $chain $tail]]]
    }

    set scan_in  [port_net "scan_in\[$index\]"]
    set scan_out [port_net "scan_out\[$index\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $in_net
    }

    set previous $in_net
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm QN] connect $previous
      }
    }

    # The output port leaves its tie cell for the chain's last flop
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          set others 0
          foreach output [$driver getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
                && [$output getNet] ne $old_net} {
              incr others
            }
          }
          if {$others == 0} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    $scan_out connect $previous

    lappend report [format "chain %2d  clock %-9s  flops %5d  first %s  last %s" \
      $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
  dict unset flops_of_clock $clock
}

# Scan flops on a clock that has no chain are left unstitched, so stop
dict for {clock flops} $flops_of_clock {
  error "[llength $flops] scan flops on clock '$clock' have no chain"
}

set out [open $layout_dir/reports/scan_chains.rpt w]
puts $out [join $report \n]
close $out
puts [join $report \n]

save_stage
