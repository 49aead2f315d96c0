# ============================================================================
# scan_dump.tcl
# Scan connections of a routed bank, for the ECO's target netlist
# ============================================================================

# For each scan flop: its master and the roots of its SI and SE pins, found
# back through buffers and inverters, with the count of inversions. For each
# output port: the root of its net. Read by scan_target.py.
read_db $::env(DB)
set block [ord::get_db_block]

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]
}

proc trace_root {net} {
  set parity 0
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" "" $parity]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] "" $parity]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName] "" $parity]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![is_repeater $master]} {
      return [list inst [$inst getName] [[$driver getMTerm] getName] $parity]
    }
    if {[string match *INV* [$master getName]]} {
      set parity [expr {1 - $parity}]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list loop "" "" $parity]
}

set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL"} {
    continue
  }
  set enable [$inst findITerm SE]
  puts $out [join [list flop [$inst getName] [[$inst getMaster] getName] \
    SI {*}[trace_root [$scan_in getNet]] SE {*}[trace_root [$enable getNet]]] \t]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    puts $out [join [list port [$bterm getName] {*}[trace_root [$bterm getNet]]] \t]
  }
}
close $out
