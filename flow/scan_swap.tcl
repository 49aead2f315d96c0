# ============================================================================
# scan_swap.tcl
# Replaces flops by their scan twins
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The kit's scan flops have pins that the plain ones lack, so each flop is
# rebuilt under its own name on the twin master, at its place, with its nets.
# Scan inputs stay open until the chains are stitched after placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[A-Za-z]*x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> base vt]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $scan_twins $base] || [matches_any $name $scan_exclude]} {
    lappend kept "$name ($master_name)"
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $enable_net
  if {$status ne "NONE"} {
    $flop setLocation $x $y
    $flop setOrient $orientation
    $flop setPlacementStatus $status
  }
  incr swapped
}

global_connect

puts "scan swap: $swapped flops swapped, [llength $kept] kept out"
foreach entry $kept {
  puts "  kept out: $entry"
}

save_stage
