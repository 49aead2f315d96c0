# ============================================================================
# bank_supply_drop.tcl
# Static IR drop at the banks' supply pins
# ============================================================================

source flow/platform.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts stderr "FAIL  $name is not set"
    exit 2
  }
  return $default
}

set out_dir [setting OUT_DIR]
set step    [setting STEP]
file mkdir $out_dir
set report [open $out_dir/$step.rpt w]

proc line {text} {
  global report
  puts $report $text
  puts $text
}

proc fail_now {text} {
  global report
  line "FAIL  $text"
  line "verdict FAIL"
  close $report
  exit 1
}

proc require_file {path} {
  if {![file exists $path]} {
    fail_now "no file $path"
  }
}

# A figure of the whole runs' record (name,figure,value)
proc record_figure {level figure} {
  set path [setting RECORD runs/signoff.csv]
  require_file $path
  set handle [open $path]
  set rows [split [read $handle] \n]
  close $handle
  foreach row $rows {
    lassign [split $row ,] name key value
    if {$name eq $level && $key eq $figure && [string is double -strict $value]} {
      return $value
    }
  }
  fail_now "no figure $level $figure in $path"
}

# Entries of one table of a limits file, as a dict
proc limits_table {level table} {
  set path signoff/$level.limits.toml
  require_file $path
  set handle [open $path]
  set rows [split [read $handle] \n]
  close $handle
  set entries {}
  set inside 0
  foreach row $rows {
    if {[regexp {^\s*\[(.*)\]\s*$} $row -> name]} {
      set inside [expr {$name eq $table}]
    } elseif {$inside && [regexp {^\s*(\w+)\s*=\s*([-0-9.eE+]+)\s*$} $row -> key value]} {
      dict set entries $key $value
    }
  }
  return $entries
}

set_thread_count [setting THREADS 2]

# ----------------------------------------------------------------------------
# Level and its files
# ----------------------------------------------------------------------------
switch -- $step {
  bank {
    set level mtu_bank
    set def [setting BANK_DEF [setting BUILD_DIR]/mtu_bank/layout/final.def]
  }
  top {
    set level mtu_top
    set def [setting DEF]
  }
  default {
    fail_now "unknown step $step"
  }
}
set ::env(BUILD_DIR) [setting BUILD_DIR]
source flow/$level.tcl
if {![info exists bank_master]} {
  set bank_master ""
}
require_file $def
line "level $level database $def"

# The IR check's corner: TT at 0.70 V
set supply 0.70

read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $sram_masters] $block_lefs] {
  require_file $lef
  read_lef $lef
}

# ----------------------------------------------------------------------------
# Loads on the banks' pins
# ----------------------------------------------------------------------------
# The bank's current enters each M6 strap where the bank's own M5 straps
# cross it, so the top draws it through a small block at each crossing.
# The block's pin covers the strap's height and sits on a copy of the strap.
if {$step eq "top"} {
  set db [ord::get_db]
  set bank [$db findMaster $bank_master]
  set strap_height ""
  foreach mpin [[$bank findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6" && [$box getDX] > [$bank getWidth] / 2} {
        set strap_height [$box getDY]
      }
    }
  }
  if {$strap_height eq ""} {
    fail_now "no M6 strap among the pins of $bank_master"
  }
  set load_lef $out_dir/supply_loads.lef
  set handle [open $load_lef w]
  set height [expr {$strap_height / double([$db getDbuPerMicron])}]
  puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach net {VDD VSS} use {POWER GROUND} {
    puts $handle "MACRO supply_load_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.064 BY $height ;"
    puts $handle "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    puts $handle "        RECT 0 0 0.064 $height ;\n    END\n  END $net\nEND supply_load_$net"
  }
  puts $handle "END LIBRARY"
  close $handle
  read_lef $load_lef
}

foreach lib [concat [cell_libs typical] [macro_libs $sram_masters] [dict get $block_libs typical]] {
  require_file $lib
  read_liberty $lib
}
read_def $def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Activity and parasitics
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
tee -variable messages [list read_sdc sdc/${level}_func.sdc]
set unmatched [regexp -all -line -inline {^\[WARNING STA-[0-9]+\] .*(not found|does nothing).*$} $messages]
if {[llength $unmatched]} {
  fail_now "[expr {[llength $unmatched] / 2}] constraints of sdc/${level}_func.sdc match nothing"
}
set_propagated_clock [all_clocks]

source $platform_dir/setRC.tcl
set spef [file rootname $def].spef
if {[file exists $spef]} {
  read_spef $spef
  line "info  parasitics   [file tail $spef]"
} else {
  estimate_parasitics -placement
  line "info  parasitics   estimated from placement, no [file tail $spef]"
}

# ----------------------------------------------------------------------------
# Power of each instance at the workload
# ----------------------------------------------------------------------------
# Liberty power at the SDC's clocks and default activity gives each cell's
# share, and the cells are scaled so that the level adds up to its workload
# power in the record. A macro keeps its Liberty power, which its clock pin
# sets, and gets sign-off's macro power on top.
set macro_mw [limits_table $level power.macro_mw]
set workload_mw [record_figure $level power_mw]
set bank_mw 0.0
set banks {}
if {$step eq "top"} {
  set bank_mw [record_figure mtu_bank power_mw]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend banks $inst
    }
  }
  if {[llength $banks] == 0} {
    fail_now "no instance of $bank_master in $def"
  }
}

set scene [sta::cmd_scene]
set cells_w  0.0
set macros_mw 0.0
set powers {}
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master getName] eq $bank_master} {
    continue
  }
  set watts [lindex [sta::instance_power $cell $scene] 3]
  if {![string is double -strict $watts] || $watts != $watts} {
    fail_now "power of [$inst getName] is $watts"
  }
  if {[$master isBlock]} {
    set fixed [expr {$watts * 1e3}]
    if {[dict exists $macro_mw [$master getName]]} {
      set fixed [expr {$fixed + [dict get $macro_mw [$master getName]]}]
    }
    set macros_mw [expr {$macros_mw + $fixed}]
    lappend powers [list $inst 0.0 $fixed]
  } else {
    set cells_w [expr {$cells_w + $watts}]
    lappend powers [list $inst $watts 0.0]
  }
}
set own_mw [expr {$workload_mw - [llength $banks] * $bank_mw}]
if {$cells_w <= 0.0 || $own_mw <= $macros_mw} {
  fail_now "workload power $own_mw mW leaves nothing for cells beside $macros_mw mW of macros"
}
set scale [expr {($own_mw - $macros_mw) / ($cells_w * 1e3)}]
line [format "info  power        %.3f mW of the level's own: macros %.3f, cells %.3f (Liberty x %.3f)" \
  $own_mw $macros_mw [expr {$own_mw - $macros_mw}] $scale]
if {$step eq "top"} {
  line [format "info  bank_power   %.3f mW each of %d banks" $bank_mw [llength $banks]]
}

proc instance_mw {watts fixed} {
  global scale
  return [expr {$watts * 1e3 * $scale + $fixed}]
}

# ----------------------------------------------------------------------------
# Bank: share of each strap crossing
# ----------------------------------------------------------------------------
# An instance's power goes to the crossings of the M5 and M6 straps of each
# net that lie over it, or to the nearest one. The map is written in the
# bank's own coordinates.
proc nearest {values target} {
  set index [lsearch -bisect -integer $values $target]
  set best [lindex $values [expr {max($index, 0)}]]
  set next [lindex $values [expr {$index + 1}]]
  if {$next ne "" && abs($next - $target) < abs($best - $target)} {
    set best $next
  }
  return $best
}

proc within {values low high} {
  set found {}
  foreach value $values {
    if {$value >= $low && $value <= $high} {
      lappend found $value
    }
  }
  if {[llength $found] == 0} {
    set found [list [nearest $values [expr {($low + $high) / 2}]]]
  }
  return $found
}

if {$step eq "bank"} {
  set die [$block getDieArea]
  foreach net {VDD VSS} {
    set found_columns {}
    set found_straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M5" && [$box getDY] > [$box getDX]} {
          lappend found_columns [expr {([$box xMin] + [$box xMax]) / 2}]
        } elseif {$layer eq "M6" && [$box getDX] > [$die dx] / 2} {
          lappend found_straps [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
    set columns($net) [lsort -integer -unique $found_columns]
    set straps($net)  [lsort -integer -unique $found_straps]
    if {[llength $columns($net)] == 0 || [llength $straps($net)] == 0} {
      fail_now "no M5 or M6 straps of $net in $def"
    }
    line "info  grid_$net     [llength $straps($net)] M6 straps, [llength $columns($net)] M5 straps"
  }

  array set share {}
  set total_mw 0.0
  foreach entry $powers {
    lassign $entry inst watts fixed
    set mw [instance_mw $watts $fixed]
    if {$mw <= 0.0} {
      continue
    }
    set total_mw [expr {$total_mw + $mw}]
    set box [$inst getBBox]
    foreach net {VDD VSS} {
      set xs [within $columns($net) [$box xMin] [$box xMax]]
      set ys [within $straps($net) [$box yMin] [$box yMax]]
      set part [expr {$mw / ([llength $xs] * [llength $ys])}]
      foreach y $ys {
        foreach x $xs {
          set key "$net $y $x"
          if {[info exists share($key)]} {
            set share($key) [expr {$share($key) + $part}]
          } else {
            set share($key) $part
          }
        }
      }
    }
  }
  line [format "info  mapped       %.3f mW over %d crossings" $total_mw [array size share]]

  set handle [open $out_dir/bank_map.txt w]
  foreach key [lsort -dictionary [array names share]] {
    puts $handle "$key [format %.6e [expr {$share($key) / $total_mw}]]"
  }
  close $handle
  line "verdict PASS"
  close $report
  exit 0
}

# ----------------------------------------------------------------------------
# Top: feeds at the top layer of the supply pins
# ----------------------------------------------------------------------------
# Sign-off feeds a net over its block pins on their highest layer, so the
# pins' shapes on lower layers (rail ends, M8 stubs at the edges) are
# dropped from this session's copy.
set tech [$db getTech]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail_now "no pin $net"
  }
  set boxes {}
  set top_level 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top_layer [$layer getName]
      }
      lappend boxes [list [$layer getRoutingLevel] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set fed 0
  foreach box $boxes {
    lassign $box routing_level layer_name x1 y1 x2 y2
    if {$routing_level == $top_level} {
      odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
      incr fed
    }
  }
  $bpin setPlacementStatus FIRM
  line "info  feeds_$net    $fed shapes on $top_layer"
}

# ----------------------------------------------------------------------------
# Top: banks as straps and loads
# ----------------------------------------------------------------------------
# The bank's pins are taken off the net, which would otherwise join every
# strap of a bank at one point. Each M6 strap comes back as a wire of the
# top with the bank's loads along it, so the drop along the strap between
# the top's vias counts, while the bank's own M5 straps, which also join
# the M6 straps, are left out.
set map $out_dir/bank_map.txt
require_file $map
set handle [open $map]
set crossings [split [string trim [read $handle]] \n]
close $handle

proc place_box {inst x1 y1 x2 y2} {
  set bbox [$inst getBBox]
  switch -- [$inst getOrient] {
    R0   { return [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMin] + $y1}] [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMin] + $y2}]] }
    MY   { return [list [expr {[$bbox xMax] - $x2}] [expr {[$bbox yMin] + $y1}] [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMin] + $y2}]] }
    MX   { return [list [expr {[$bbox xMin] + $x1}] [expr {[$bbox yMax] - $y2}] [expr {[$bbox xMin] + $x2}] [expr {[$bbox yMax] - $y1}]] }
    R180 { return [list [expr {[$bbox xMax] - $x2}] [expr {[$bbox yMax] - $y2}] [expr {[$bbox xMax] - $x1}] [expr {[$bbox yMax] - $y1}]] }
  }
  fail_now "[$inst getName] is placed [$inst getOrient], which this check does not map"
}

set m6 [$tech findLayer M6]
foreach net {VDD VSS} {
  set load_master($net) [$db findMaster supply_load_$net]
  set half_load [expr {[$load_master($net) getWidth] / 2}]
  set strap_box($net) {}
  foreach mpin [[$bank findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m6 && [$box getDX] > [$bank getWidth] / 2} {
        dict set strap_box($net) [expr {([$box yMin] + [$box yMax]) / 2}] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set loads {}
foreach inst $banks {
  set name [$inst getName]
  foreach net {VDD VSS} {
    set supply_net [$block findNet $net]
    [$inst findITerm $net] disconnect
    set swire [odb::dbSWire_create $supply_net ROUTED]
    dict for {centre box} $strap_box($net) {
      odb::dbSBox_create $swire $m6 {*}[place_box $inst {*}$box] STRIPE
    }
  }
  foreach crossing $crossings {
    lassign $crossing net centre x part
    if {![dict exists $strap_box($net) $centre]} {
      fail_now "bank map strap $net at y = $centre is not a pin of $bank_master"
    }
    lassign [dict get $strap_box($net) $centre] x1 y1 x2 y2
    lassign [place_box $inst [expr {$x - $half_load}] $y1 [expr {$x + $half_load}] $y2] left bottom
    set load [odb::dbInst_create $block $load_master($net) supply_load_${name}_${net}_${centre}_$x]
    $load setOrigin $left $bottom
    $load setPlacementStatus FIRM
    [$load findITerm $net] connect [$block findNet $net]
    set_pdnsim_inst_power -inst [$load getName] -power [expr {$part * $bank_mw * 1e-3}]
    dict set loads [$load getName] [list $name $net $centre]
  }
}
line "info  loads        [dict size $loads] at [llength $banks] banks"

foreach entry $powers {
  lassign $entry inst watts fixed
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {[instance_mw $watts $fixed] * 1e-3}]
}
foreach inst $banks {
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
}

# ----------------------------------------------------------------------------
# Static drop of each net
# ----------------------------------------------------------------------------
# The kit gives M8 and M9 no resistance. Sign-off takes 0.01 kohm/um at
# their minimum width, 0.4 ohm a square.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance 0.01 -capacitance 0
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set limits [limits_table mtu_top limits]
if {![dict exists $limits ir_drop_pct]} {
  fail_now "no ir_drop_pct in signoff/mtu_top.limits.toml"
}
set limit_pct [setting LIMIT_PCT [dict get $limits ir_drop_pct]]
if {![string is double -strict $limit_pct] || $limit_pct <= 0.0} {
  fail_now "limit '$limit_pct' is not a percentage"
}
line "info  limit        $limit_pct % of $supply V at any bank supply pin"
set failures 0
foreach net {VDD VSS} {
  set voltages $out_dir/$net.csv
  set faults   $out_dir/${net}_faults.txt
  file delete $voltages $faults
  if {[catch {tee -variable messages [list analyze_power_grid -net $net \
      -voltage_file $voltages -error_file $faults]} error]} {
    fail_now "analysis of $net stopped: $error"
  }
  set unconnected [regexp -all -line {PSM-0039} $messages]
  if {$unconnected} {
    fail_now "$net: $unconnected instances not joined to the grid"
  }
  if {[file exists $faults] && [file size $faults] > 0} {
    fail_now "$net: connectivity faults in $faults"
  }
  require_file $voltages

  set handle [open $voltages]
  gets $handle
  set worst_pin   {0.0 {}}
  set worst_own   {0.0 {}}
  array unset bank_worst
  while {[gets $handle row] >= 0} {
    lassign [split $row ,] name terminal layer x y volts
    if {![regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $volts]} {
      fail_now "$net: voltage '$volts' at $name"
    }
    set drop [expr {($net eq "VDD" ? $supply - $volts : $volts) * 1e3}]
    if {[dict exists $loads $name]} {
      lassign [dict get $loads $name] bank_name - centre
      if {![info exists bank_worst($bank_name)] || $drop > [lindex $bank_worst($bank_name) 0]} {
        set bank_worst($bank_name) [list $drop $centre $x $y]
      }
      if {$drop > [lindex $worst_pin 0]} {
        set worst_pin [list $drop [list $bank_name $centre $x $y]]
      }
    } elseif {$drop > [lindex $worst_own 0]} {
      set worst_own [list $drop [list $name $x $y]]
    }
  }
  close $handle
  if {[array size bank_worst] != [llength $banks]} {
    fail_now "$net: voltages for [array size bank_worst] of [llength $banks] banks in $voltages"
  }

  foreach bank_name [lsort [array names bank_worst]] {
    lassign $bank_worst($bank_name) drop centre x y
    line [format "info  %-3s %-8s strap y = %7.3f um in the bank, at (%.3f, %.3f)  %6.2f mV  %.3f %%" \
      $net $bank_name [expr {$centre / double($dbu)}] $x $y $drop [expr {$drop / ($supply * 10.0)}]]
  }
  lassign $worst_own drop where
  lassign $where name x y
  line [format "info  %-3s top cells and macros, worst at %s (%.3f, %.3f)  %6.2f mV  %.3f %%" \
    $net $name $x $y $drop [expr {$drop / ($supply * 10.0)}]]
  lassign $worst_pin drop where
  lassign $where bank_name centre x y
  set percent [expr {$drop / ($supply * 10.0)}]
  set verdict [expr {$percent > $limit_pct ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  line [format "%-4s  %-3s worst bank pin %s strap y = %.3f um in the bank, at (%.3f, %.3f)  %.2f mV  %.3f %%  limit %s %%" \
    $verdict $net $bank_name [expr {$centre / double($dbu)}] $x $y $drop $percent $limit_pct]
}

line "verdict [expr {$failures ? "FAIL" : "PASS"}]"
close $report
exit [expr {$failures ? 1 : 0}]
