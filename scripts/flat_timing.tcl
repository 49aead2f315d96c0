# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its four banks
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

proc require_file {path} {
  if {![file exists $path]} {
    puts stderr "FAIL  no file $path"
    exit 2
  }
}

set_thread_count [setting THREADS 2]

# ----------------------------------------------------------------------------
# Views of one level from its database
# ----------------------------------------------------------------------------
# The netlist leaves out the cells without a timing view (filler, decap,
# taps). A level routed with a few violations still extracts.
if {[setting FLAT_STEP timing] eq "views"} {
  set database [setting DB]
  require_file $database
  read_db $database

  set netlist_out [setting NETLIST_OUT none]
  if {$netlist_out ne "none"} {
    set physical $fill_masters
    foreach vt {R L SL} {
      lappend physical TAPCELL_ASAP7_75t_$vt
    }
    write_verilog -remove_cells $physical $netlist_out
  }
  set spef_out [setting SPEF_OUT none]
  if {$spef_out ne "none"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_out
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Session inputs and limits
# ----------------------------------------------------------------------------
set mode         [setting MODE]
set corner       [setting CORNER]
set checks       [setting CHECKS "timing clock"]
set top_netlist  [setting TOP_NETLIST]
set bank_netlist [setting BANK_NETLIST]
set top_spef     [setting TOP_SPEF]
set bank_spef    [setting BANK_SPEF]
set out_dir      [setting OUT_DIR]
set sdc_file     sdc/mtu_top_$mode.sdc

foreach file [list $top_netlist $bank_netlist $top_spef $bank_spef $sdc_file] {
  require_file $file
}
if {![dict exists $corner_codes $corner]} {
  puts stderr "FAIL  unknown corner $corner"
  exit 2
}
file mkdir $out_dir

set setup_limit         [setting SETUP_SLACK_LIMIT 0]
set hold_limit          [setting HOLD_SLACK_LIMIT 0]
set unconstrained_limit [setting UNCONSTRAINED_LIMIT 0]

# ----------------------------------------------------------------------------
# Figures and their verdicts
# ----------------------------------------------------------------------------
# One line a figure: verdict, name, value, unit, limit. A limit of "none"
# makes the line a record only.
set misses 0
proc figure {channel name value unit limit {sense max} {note ""}} {
  global misses
  if {$limit eq "none"} {
    set verdict info
    set bound none
  } else {
    set broken [expr {$sense eq "min" ? $value < $limit : $value > $limit}]
    set verdict [expr {$broken ? "MISS" : "pass"}]
    if {$broken} {
      incr misses
    }
    set bound "[expr {$sense eq "min" ? ">=" : "<="}] $limit"
  }
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    set value [format %.1f $value]
  }
  set line [format "%-4s  %-28s %10s %-6s limit %-8s %s" $verdict $name $value $unit $bound $note]
  puts $channel [string trimright $line]
  puts [string trimright $line]
}

proc fail_now {channel text} {
  puts $channel "FAIL  $text"
  puts $channel "verdict FAIL"
  close $channel
  puts stderr "FAIL  $text"
  exit 1
}

set report [open $out_dir/timing.rpt w]
puts $report "session mode $mode corner $corner"

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
set ::env(BUILD_DIR) [file normalize [setting BUILD_DIR build]]
source flow/mtu_bank.tcl
set srams $sram_masters
source flow/mtu_top.tcl
set srams [lsort -unique [concat $srams $sram_masters]]
set bank_names [lsort [dict keys $bank_places]]

foreach lib [concat [cell_libs $corner] [macro_libs $srams]] {
  read_liberty $lib
}
read_verilog $bank_netlist
read_verilog $top_netlist
tee -variable messages {link_design -hier mtu_top}

# Every leaf needs a timing view. A bank left without its netlist would be
# an empty box and its paths would vanish from the figures.
set unlinked [regexp -all -line -inline {^\[WARNING STA-0198\] .*$} $messages]
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
figure $report unlinked_cells [llength $unlinked] cells 0 max [lrange $unlinked 0 1]

set banks [lsort [lmap cell [get_cells -quiet -filter "ref_name == $bank_master" *] { get_full_name $cell }]]
if {$banks ne $bank_names} {
  fail_now $report "bank instances are {$banks}, the floorplan has {$bank_names}"
}

# ----------------------------------------------------------------------------
# Parasitics: the top's, then the bank's once for each instance
# ----------------------------------------------------------------------------
# A net or pin of a file that the netlist lacks means the two do not match
set strays 0
foreach {path file} [concat [list {} $top_spef] [concat {*}[lmap bank $banks { list $bank $bank_spef }]]] {
  set command [expr {$path eq "" ? [list read_spef $file] : [list read_spef -path $path $file]}]
  if {[catch {tee -variable messages $command} message]} {
    fail_now $report "parasitics of [expr {$path eq {} ? {the top} : $path}]: $message"
  }
  incr strays [regexp -all -line {^\[WARNING STA-16\d\d\]} $messages]
}
figure $report spef_unmatched $strays warnings 0

# A driver without parasitics is a net that no file describes. Outputs
# that drive nothing (spare SRAM bits, unused carry outputs) have no wire
# and are left out of the count.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail_now $report "no count in the parasitic annotation report"
}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail_now $report "unannotated driver $name is not in the design"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    lappend bare $name
  }
}
if {[regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] && $partial > 0} {
  lappend bare "$partial partially annotated"
}
figure $report unannotated_loaded_nets [llength $bare] nets 0 max [lrange $bare 0 3]
figure $report unannotated_open_outputs [expr {$listed - [llength $bare]}] pins none

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree, so the SDC
# reads ::clock_tree_built, and clocks are propagated as in the flow
set ::clock_tree_built 1
tee -variable messages [list read_sdc $sdc_file]
set unmatched [regexp -all -line -inline {^\[WARNING STA-[0-9]+\] .*(not found|does nothing).*$} $messages]
figure $report sdc_unmatched [expr {[llength $unmatched] / 2}] lines 0
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
proc worst_endpoints {side count} {
  tee -quiet -variable text [list report_checks -path_delay $side -format end \
    -group_path_count $count -digits 1]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      lappend found [list $slack $pin]
    }
  }
  return [lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]]
}

if {"timing" in $checks} {
  set setup_wns [sta::worst_slack -max]
  set hold_wns  [sta::worst_slack -min]
  figure $report setup_wns $setup_wns ps $setup_limit min
  figure $report setup_tns [sta::total_negative_slack -max] ps none
  figure $report hold_wns $hold_wns ps $hold_limit min
  figure $report hold_tns [sta::total_negative_slack -min] ps none

  # Failing endpoints, split by where their worst path starts. Ports count
  # from the mean arrival over every register, the banks' included.
  figure $report port_reference_mean [mean_clock_arrival clk] ps none
  foreach {side name} {max setup min hold} {
    tee -quiet -variable text [list report_checks -path_delay $side -slack_max -1e-6 \
      -group_path_count 1000000 -endpoint_path_count 1 -format short]
    set from_ports [regexp -all -line {^Startpoint: \S+ \(input port} $text]
    set failing [regexp -all -line {^Startpoint: } $text]
    figure $report ${name}_failing_endpoints $failing endpoints none max "$from_ports from input ports"
  }

  foreach {side name} {max setup min hold} {
    set rank 0
    foreach entry [worst_endpoints $side 5] {
      incr rank
      figure $report ${name}_path_$rank [lindex $entry 0] ps none min [lindex $entry 1]
    }
    if {$rank == 0} {
      fail_now $report "no $name path found"
    }
    report_checks -path_delay $side -sort_by_slack -group_path_count 20 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
      > $out_dir/$name.paths
  }

  tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints}
  set unconstrained 0
  set names {}
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> unconstrained]} {
    set names [lmap {whole name} [regexp -all -line -inline {^\s+(\S+)$} $text] { set name }]
  } elseif {[string trim $text] ne ""} {
    fail_now $report "unparsed check_setup output: [lindex [split $text \n] 0]"
  }
  # An input port that drives nothing starts no path, so it is counted apart
  set unread {}
  set endpoints {}
  foreach name $names {
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"
        && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      lappend unread $name
    } else {
      lappend endpoints $name
    }
  }
  if {[llength $names] != $unconstrained} {
    fail_now $report "check_setup counted $unconstrained unconstrained endpoints and listed [llength $names]"
  }
  figure $report unread_inputs [llength $unread] ports none max [lrange $unread 0 3]
  figure $report unconstrained_endpoints [llength $endpoints] endpoints $unconstrained_limit max \
    [lrange $endpoints 0 3]
}

# ----------------------------------------------------------------------------
# Clock tree figures and the verdict
# ----------------------------------------------------------------------------
if {"clock" in $checks} {
  source [file join [file dirname [info script]] clock_tree.tcl]
}

puts $report "verdict [expr {$misses ? "FAIL" : "PASS"}]"
close $report
if {$misses} {
  puts "FLAT TIMING FAIL $mode $corner: $misses misses"
  exit 1
}
puts "FLAT TIMING PASS $mode $corner"
