# ============================================================================
# check_cells.tcl
# Utilisation and SLVT share of a level's final database
# ============================================================================

foreach name {LEVEL DB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "FAIL  $name is not set"
    exit 2
  }
}
set level    $::env(LEVEL)
set database $::env(DB)
set report   $::env(REPORT)
if {![file exists $database]} {
  puts stderr "FAIL  no database $database"
  exit 2
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# The bank starts at 52% and may end up to 8 points above it, as the
# floorplan check allows. The top has no planned figure.
set plan_utilisation [dict create mtu_bank 60.0 mtu_top none]
if {![dict exists $plan_utilisation $level]} {
  puts stderr "FAIL  unknown level $level"
  exit 2
}
set utilisation_limit [setting UTILISATION_LIMIT [dict get $plan_utilisation $level]]
set slvt_limit        [setting SLVT_SHARE_LIMIT 25.0]

file mkdir [file dirname $report]
set out [open $report w]
set misses 0
proc figure {name value unit limit {note ""}} {
  global out misses
  if {$limit eq "none"} {
    set verdict info
    set bound none
  } else {
    set verdict [expr {$value > $limit ? "MISS" : "pass"}]
    if {$value > $limit} {
      incr misses
    }
    set bound "<= $limit"
  }
  if {![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  set line [string trimright [format "%-4s  %-28s %10s %-6s limit %-8s %s" \
    $verdict $name $value $unit $bound $note]]
  puts $out $line
  puts $line
}

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts $out "level $level database [file tail $database]"

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set block_area 0.0
set cells 0
set taps  0
set slvt  0
set lvt   0
set rvt   0
set macros 0
set blocks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[regexp {^fakeram} $name]} {
      incr macros
    } else {
      incr blocks
      set block_area [expr {$block_area + $area}]
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  switch -glob -- $name {
    *_ASAP7_75t_SL { incr slvt }
    *_ASAP7_75t_L  { incr lvt }
    *_ASAP7_75t_R  { incr rvt }
  }
}
if {$cells == 0} {
  puts $out "FAIL  no standard cells in $database"
  puts $out "verdict FAIL"
  close $out
  exit 1
}

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core. At the top the banks are macros too,
# and the top's own figure takes them out of both sides.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {$cell_area + $tap_area + $macro_area}]
figure core_area $core_area um2 none
figure standard_cells $cells cells none
figure srams $macros macros none
if {$level eq "mtu_top"} {
  figure banks $blocks blocks none
  figure utilisation_with_banks [expr {100.0 * $used / $core_area}] % none
  figure utilisation [expr {100.0 * ($used - $block_area) / ($core_area - $block_area)}] % \
    $utilisation_limit "outside the banks"
} else {
  figure utilisation [expr {100.0 * $used / $core_area}] % $utilisation_limit
}

# ----------------------------------------------------------------------------
# Threshold voltage shares
# ----------------------------------------------------------------------------
set other [expr {$cells - $slvt - $lvt - $rvt}]
figure rvt_share [expr {100.0 * $rvt / $cells}] % none "$rvt cells"
figure lvt_share [expr {100.0 * $lvt / $cells}] % none "$lvt cells"
figure slvt_share [expr {100.0 * $slvt / $cells}] % $slvt_limit "$slvt cells"
figure unknown_flavour $other cells 0

puts $out "verdict [expr {$misses ? "FAIL" : "PASS"}]"
close $out
if {$misses} {
  puts "CELL CHECK FAIL $level: $misses misses"
  exit 1
}
puts "CELL CHECK PASS $level"
