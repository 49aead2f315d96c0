# ============================================================================
# check_floorplan.tcl
# Holds a placed level to its floorplan and scan targets
# ============================================================================
# openroad -exit -no_init scripts/check_floorplan.tcl, with LEVEL and DEF set
# in the environment. Exits 1 on any miss, and also when an input is missing.

set level $::env(LEVEL)
set def   $::env(DEF)
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) [file normalize build]
}

set misses 0
proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}
proc pass {text} {
  puts "PASS  $text"
}

# ----------------------------------------------------------------------------
# Targets of the plan
# ----------------------------------------------------------------------------
# The plan gives the starting utilisation to a whole percent
set start_utilisation 0.52
set start_precision   0.005
set utilisation_band  {-0.01 0.08}
# Plain channels between banks of at most 12 um
set bank_channel_max  12.0
set corner_reach      20.0
set plan_top_layers   {mtu_bank M6 mtu_top M7}
set plan_clock_layers {mtu_bank {M5 M6} mtu_top {M6 M7}}
set top_pin_sides {
  cxl_rd_req_ west
  cxl_wr_req_ west
  cxl_rd_rsp_ north
  cxl_wr_rsp_ north
  vfy_        north
  mdp_        east
  apb_        south
  scan_       south
}

# ----------------------------------------------------------------------------
# Design and the flow's settings
# ----------------------------------------------------------------------------
foreach file [list flow/platform.tcl flow/$level.tcl $def] {
  if {![file exists $file]} {
    puts "MISS  no file $file"
    exit 1
  }
}
source flow/platform.tcl
source flow/$level.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef [concat [macro_lefs $sram_masters] $block_lefs] {
  if {![file exists $lef]} {
    puts "MISS  no macro view $lef"
    exit 1
  }
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc box_of {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}]
}

# The core is the die less the flow's margins, since the rows that a DEF
# carries leave out the channels and the ground under the banks
set die  [box_of [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_x1 [expr {$die_x1 + $margin_left}]
set core_y1 [expr {$die_y1 + $margin_bottom}]
set core_x2 [expr {$die_x2 - $margin_right}]
set core_y2 [expr {$die_y2 - $margin_top}]

set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------
# Cells and macros over the core. Placement adds scan flops and repair
# buffers, so a placed bank may lie a few points above its start.
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
set used [expr {$area / $core_area}]
if {$level eq "mtu_bank"} {
  lassign $utilisation_band below above
  if {abs($utilisation - $start_utilisation) >= $start_precision} {
    miss [format "utilisation: the flow starts at %.1f%%, the plan at %.0f%%" \
      [expr {100 * $utilisation}] [expr {100 * $start_utilisation}]]
  } elseif {$used < $start_utilisation + $below || $used > $start_utilisation + $above} {
    miss [format "utilisation: %.1f%%, outside %.1f%% to %.1f%%" [expr {100 * $used}] \
      [expr {100 * ($start_utilisation + $below)}] [expr {100 * ($start_utilisation + $above)}]]
  } else {
    pass [format "utilisation: %.1f%%, started at %.1f%%" [expr {100 * $used}] [expr {100 * $utilisation}]]
  }
} else {
  pass [format "utilisation: %.1f%% of the core, banks included" [expr {100 * $used}]]
}

# ----------------------------------------------------------------------------
# Macros: inside the core, apart, pins facing free room, halos clear
# ----------------------------------------------------------------------------
# The pin edge of a macro: the edge that its signal pins lie closest to
proc pin_edge {inst} {
  lassign [box_of [$inst getBBox]] x1 y1 x2 y2
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [box_of [$iterm getBBox]]
  }
  if {![llength $pins]} {
    return ""
  }
  lassign [lindex $pins 0] px1 py1 px2 py2
  foreach pin $pins {
    lassign $pin a b c d
    set px1 [expr {min($px1, $a)}]
    set py1 [expr {min($py1, $b)}]
    set px2 [expr {max($px2, $c)}]
    set py2 [expr {max($py2, $d)}]
  }
  set gaps [list west [expr {$px1 - $x1}] east [expr {$x2 - $px2}] \
                 south [expr {$py1 - $y1}] north [expr {$y2 - $py2}]]
  set edge west
  foreach {name gap} $gaps {
    if {$gap < [dict get $gaps $edge]} {
      set edge $name
    }
  }
  return $edge
}

# A box grown by the halo on every side and by the pin room on the pin edge
proc keep_out {box edge other pin_side} {
  lassign $box x1 y1 x2 y2
  set grow [dict create west $other east $other south $other north $other]
  if {$edge ne ""} {
    dict set grow $edge $pin_side
  }
  return [list [expr {$x1 - [dict get $grow west]}] [expr {$y1 - [dict get $grow south]}] \
               [expr {$x2 + [dict get $grow east]}] [expr {$y2 + [dict get $grow north]}]]
}

set cell_boxes {}
foreach inst $cells {
  lappend cell_boxes [list [$inst getName] [box_of [$inst getBBox]]]
}

set macro_misses 0
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [box_of [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  if {$x1 < $core_x1 - 1e-6 || $y1 < $core_y1 - 1e-6 || $x2 > $core_x2 + 1e-6 || $y2 > $core_y2 + 1e-6} {
    miss "macro $name lies outside the core"
    incr macro_misses
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "macro $name is [$inst getPlacementStatus], not fixed"
    incr macro_misses
  }

  set edge [pin_edge $inst]
  if {$master eq "mtu_bank"} {
    # Bank pins face north, and the east column is mirrored
    set wanted [expr {($x1 + $x2) / 2 < ($die_x1 + $die_x2) / 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
      miss "bank $name is [$inst getOrient], the plan has $wanted"
      incr macro_misses
    }
    if {$edge ne "north"} {
      miss "bank $name has its pins on the $edge edge, not north"
      incr macro_misses
    }
    set room [keep_out $box "" 0 0]
  } else {
    # An SRAM's pin edge must face core room as deep as the pin halo, with no
    # other macro in it. Cells may stand there (pin access and hold buffers),
    # but not within the halo on any side.
    set room [keep_out $box "" $halo_other $halo_other]
    lassign [keep_out $box $edge $halo_other $halo_pin_side] rx1 ry1 rx2 ry2
    set side [dict get {west {$rx1 $y1 $x1 $y2} east {$x2 $y1 $rx2 $y2} south {$x1 $ry1 $x2 $y1} north {$x1 $y2 $x2 $ry2}} $edge]
    set side [subst $side]
    lassign $side sx1 sy1 sx2 sy2
    if {$sx1 < $core_x1 - 1e-6 || $sy1 < $core_y1 - 1e-6 || $sx2 > $core_x2 + 1e-6 || $sy2 > $core_y2 + 1e-6} {
      miss "SRAM $name ([$inst getOrient]) turns its pins ($edge) to the core's edge"
      incr macro_misses
    }
    foreach other $macros {
      if {$other ne $inst && [overlaps $side [box_of [$other getBBox]]]} {
        miss "SRAM $name ([$inst getOrient]) turns its pins ($edge) to [$other getName]"
        incr macro_misses
      }
    }
  }

  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_of [$other getBBox]]]} {
      miss "macro $name overlaps [$other getName]"
      incr macro_misses
    }
  }
  set crowded 0
  foreach entry $cell_boxes {
    if {[overlaps $room [lindex $entry 1]]} {
      if {!$crowded} {
        miss "cell [lindex $entry 0] stands in the halo of $name"
      }
      incr crowded
    }
  }
  if {$crowded} {
    incr macro_misses
    puts "      $crowded cells in that halo"
  }
}
if {!$macro_misses} {
  pass "macros: [llength $macros] inside the core, fixed, apart, pins facing free room, halos clear"
}

# Channels between the banks of the top
if {$level eq "mtu_top"} {
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "mtu_bank"} {
      lappend banks [box_of [$inst getBBox]]
    }
  }
  if {[llength $banks] != 4} {
    miss "the top holds [llength $banks] banks, not 4"
  }
  set widest 0.0
  foreach a $banks {
    foreach b $banks {
      lassign $a ax1 ay1 ax2 ay2
      lassign $b bx1 by1 bx2 by2
      if {$bx1 >= $ax2 && $by1 < $ay2 && $ay1 < $by2} {
        set widest [expr {max($widest, $bx1 - $ax2)}]
      }
      if {$by1 >= $ay2 && $bx1 < $ax2 && $ax1 < $bx2} {
        set widest [expr {max($widest, $by1 - $ay2)}]
      }
    }
  }
  set narrowest Inf
  foreach a $banks {
    foreach b $banks {
      lassign $a ax1 ay1 ax2 ay2
      lassign $b bx1 by1 bx2 by2
      if {$bx1 >= $ax2 && $by1 < $ay2 && $ay1 < $by2} {
        set narrowest [expr {min($narrowest, $bx1 - $ax2)}]
      }
      if {$by1 >= $ay2 && $bx1 < $ax2 && $ax1 < $bx2} {
        set narrowest [expr {min($narrowest, $by1 - $ay2)}]
      }
    }
  }
  if {$widest > $bank_channel_max + 1e-6 || $narrowest <= 0} {
    miss [format "channels: %.3f to %.3f um between banks, over %.1f um or closed" \
      $narrowest $widest $bank_channel_max]
  } else {
    pass [format "channels: %.3f to %.3f um between banks" $narrowest $widest]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_edge {bterm} {
  global die_x1 die_y1 die_x2 die_y2
  set edges {}
  foreach bpin [$bterm getBPins] {
    lassign [box_of [$bpin getBBox]] x1 y1 x2 y2
    if {$y2 >= $die_y2 - 1e-3} { lappend edges north }
    if {$y1 <= $die_y1 + 1e-3} { lappend edges south }
    if {$x1 <= $die_x1 + 1e-3} { lappend edges west }
    if {$x2 >= $die_x2 - 1e-3} { lappend edges east }
  }
  return [lsort -unique $edges]
}

set pin_misses 0
set top_layer [dict get $plan_top_layers $level]
set top_number [string range $top_layer 1 end]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edges [port_edge $bterm]
  if {![llength [$bterm getBPins]]} {
    miss "pin $name is not placed"
    incr pin_misses
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[string range $layer 1 end] > $top_number} {
        miss "pin $name is on $layer, above $top_layer"
        incr pin_misses
      }
    }
  }
  if {$level eq "mtu_bank"} {
    set wanted north
  } elseif {$name in {clk rst_n}} {
    set wanted south
    lassign [box_of [[lindex [$bterm getBPins] 0] getBBox]] x1
    if {$x1 - $die_x1 > $corner_reach} {
      miss [format "pin %s is %.1f um from the south-west corner" $name [expr {$x1 - $die_x1}]]
      incr pin_misses
    }
  } else {
    set wanted ""
    foreach {prefix side} $top_pin_sides {
      if {[string match ${prefix}* $name]} {
        set wanted $side
        break
      }
    }
    if {$name eq "apb_pclk"} {
      set wanted south
    }
  }
  if {$wanted eq ""} {
    miss "pin $name belongs to no interface of the plan"
    incr pin_misses
  } elseif {$wanted ni $edges} {
    miss "pin $name is on the [join $edges {, }] edge, the plan has $wanted"
    incr pin_misses
  }
}
if {!$pin_misses} {
  pass "pins: [llength [$block getBTerms]] on their edges, at or below $top_layer"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set highest [lindex [split $signal_layers -] end]
if {$highest ne $top_layer} {
  miss "routing: the flow routes signals up to $highest, the plan up to $top_layer"
} elseif {$clock_layers ne [join [dict get $plan_clock_layers $level] -]} {
  miss "routing: clock trunks on $clock_layers, the plan has [join [dict get $plan_clock_layers $level] -]"
} else {
  pass "routing: signals up to $highest, clock trunks on $clock_layers"
}

# Signal wires of a routed DEF, by layer
set channel [open $def]
set text [read $channel]
close $channel
set wires [dict create]
set first [string first "\nNETS " $text]
if {$first >= 0} {
  set last [string first "\nEND NETS" $text $first]
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) M(\d)} [string range $text $first $last]] {
    dict incr wires $layer
  }
}
set above 0
dict for {layer count} $wires {
  if {$layer > $top_number} {
    incr above $count
  }
}
if {$above} {
  miss "routing: $above signal wire segments above $top_layer"
} elseif {[dict size $wires]} {
  pass "routing: [tcl::mathop::+ {*}[dict values $wires]] signal wire segments, none above $top_layer"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_scan {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}
proc is_register {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next stage of a chain from a net: the scan input of a scan flop, or a
# scan output port, looked for through repeaters
proc next_stage {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

# The clock port that reaches a register, back through repeaters and gates
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set iterm NULL
    foreach pin {A CLK} {
      if {[$cell findITerm $pin] ne "NULL"} {
        set iterm [$cell findITerm $pin]
        break
      }
    }
  }
  return ""
}

set scan_misses 0
set on_chain [dict create]
dict for {clock indices} $scan_chains {
  foreach index $indices {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} {
      miss "scan: no port scan_in\[$index\]"
      incr scan_misses
      continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    set ended 0
    while {!$ended} {
      set stages [next_stage $net]
      if {[llength $stages] != 1} {
        miss "scan: chain $index has [llength $stages] next stages after [expr {$last eq {} ? {its input} : [$last getName]}]"
        incr scan_misses
        break
      }
      lassign [lindex $stages 0] kind what
      if {$kind eq "port"} {
        if {$what ne "scan_out\[$index\]"} {
          miss "scan: chain $index ends at $what"
          incr scan_misses
        }
        set ended 1
        continue
      }
      if {[dict exists $on_chain [$what getName]]} {
        miss "scan: [$what getName] is on two chains or a loop"
        incr scan_misses
        break
      }
      dict set on_chain [$what getName] $index
      set root [clock_root $what]
      if {$root ne $clock} {
        miss "scan: chain $index of $clock holds [$what getName], clocked by $root"
        incr scan_misses
      }
      set last $what
      incr length
      set net [output_net $what]
    }
    if {$ended && $length == 0} {
      miss "scan: chain $index holds no register"
      incr scan_misses
    }
    if {$ended && $last ne ""} {
      foreach pattern $sync_first_stage {
        if {[string match $pattern [$last getName]]} {
          miss "scan: chain $index ends on the synchroniser stage [$last getName]"
          incr scan_misses
        }
      }
    }
    if {$ended} {
      puts "      chain $index ($clock): $length registers"
    }
  }
}

# Every register is on a chain, but for the reset synchronisers (the only
# registers with an asynchronous reset), the spare flops and those that the
# flow keeps out
set plain 0
foreach inst $cells {
  if {![is_register $inst]} {
    continue
  }
  set name [$inst getName]
  set kept_out [expr {[$inst findITerm RESETN] ne "NULL" || [$inst findITerm SETN] ne "NULL"
    || [string match spare_* $name]}]
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set kept_out 1
    }
  }
  if {$kept_out && [dict exists $on_chain $name]} {
    miss "scan: $name should stay out of the chains"
    incr scan_misses
  } elseif {!$kept_out && ![dict exists $on_chain $name]} {
    if {!$plain} {
      miss "scan: register $name is on no chain"
    }
    incr plain
  }
}
if {$plain} {
  incr scan_misses
  puts "      $plain registers on no chain"
}
if {!$scan_misses} {
  pass "scan: [dict size $on_chain] registers on [llength [concat {*}[dict values $scan_chains]]] chains"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$misses} {
  puts "FLOORPLAN CHECK FAIL $level: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASS $level"
