# ============================================================================
# clock_tree.tcl
# Insertion, skew across banks and clock slew, flat
# ============================================================================

# Sourced by flat_timing.tcl once the design is timed, into its report

set insertion_limit  [setting INSERTION_LIMIT 595]
set bank_skew_limit  [setting BANK_SKEW_LIMIT 100]
set clock_slew_limit [setting CLOCK_SLEW_LIMIT 60]
set slew_corner      typical

# ----------------------------------------------------------------------------
# Arrival and slew at every register clock pin
# ----------------------------------------------------------------------------
# Arrivals are those of the rising edge of clk, early and late, derates
# included. SRAM clock pins count as registers, although they lead the
# flip-flops on purpose, since their arrival bounds the skew that the
# banks' paths see.
proc group_of {name} {
  foreach bank $::banks {
    if {[string match $bank/* $name]} {
      return $bank
    }
  }
  return top
}

set early [dict create]
set late  [dict create]
set other_clock 0
set unclocked {}
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> first last]} {
    set group [group_of $name]
    dict lappend early $group $first
    dict lappend late $group $last
  } elseif {[regexp {\(\S+ [\^v]\) [rf] [-0-9.]+:[-0-9.]+} $text]} {
    incr other_clock
  } else {
    lappend unclocked $name
  }
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts $report "clock clk, corner $corner"
foreach group [concat top $banks] {
  set count [expr {[dict exists $late $group] ? [llength [dict get $late $group]] : 0}]
  figure $report registers_$group $count pins 1 min
}
if {[dict size $late] != [llength $banks] + 1} {
  fail_now $report "clk reaches registers of [dict keys $late] only"
}
figure $report registers_other_clocks $other_clock pins none
figure $report registers_unclocked [llength $unclocked] pins 0 max [lrange $unclocked 0 3]

# ----------------------------------------------------------------------------
# Insertion from the corner pin
# ----------------------------------------------------------------------------
set all_late  [concat {*}[dict values $late]]
set all_early [concat {*}[dict values $early]]
figure $report insertion_max [tcl::mathfunc::max {*}$all_late] ps $insertion_limit max
figure $report insertion_min [tcl::mathfunc::min {*}$all_early] ps none

# ----------------------------------------------------------------------------
# Skew across banks
# ----------------------------------------------------------------------------
# At the banks' clock pins, as the floorplan measures it, and over the
# banks' registers, which adds the spread of the trees inside them
set pin_arrivals {}
foreach bank $banks {
  with_output_to_variable text {report_arrival -digits 3 $bank/clk}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    fail_now $report "no arrival of clk at $bank/clk"
  }
  lappend pin_arrivals $arrival
  figure $report ${bank}_clock_pin $arrival ps none
}
figure $report bank_pin_skew [spread $pin_arrivals] ps $bank_skew_limit max

set bank_late {}
set bank_means {}
foreach bank $banks {
  set values [dict get $late $bank]
  set bank_late [concat $bank_late $values]
  lappend bank_means [mean $values]
  figure $report ${bank}_register_mean [mean $values] ps none min \
    [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
figure $report bank_register_skew [spread $bank_late] ps $bank_skew_limit max
figure $report bank_mean_spread [spread $bank_means] ps none

# Between the top's registers and the banks'
set top_late [dict get $late top]
figure $report top_register_mean [mean $top_late] ps none min \
  [format "%.1f to %.1f" [tcl::mathfunc::min {*}$top_late] [tcl::mathfunc::max {*}$top_late]]
figure $report top_bank_mean_gap [expr {[mean $top_late] - [mean $bank_late]}] ps none
figure $report top_bank_spread [spread $all_late] ps none

# ----------------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------------
# Sign-off holds clock pins to the limit at typical; the other corners are
# recorded
if {$corner eq $slew_corner} {
  figure $report clock_pin_slew $worst_slew ps $clock_slew_limit max $worst_slew_pin
} else {
  figure $report clock_pin_slew $worst_slew ps none max "$worst_slew_pin, limit at $slew_corner"
}
