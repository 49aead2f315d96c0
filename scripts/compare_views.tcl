# ============================================================================
# compare_views.tcl
# Top through the bank's Liberty against flat timing
# ============================================================================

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

set view [setting VIEW]

# ----------------------------------------------------------------------------
# Comparison of two finished sessions
# ----------------------------------------------------------------------------
# Reads the figures of the Liberty and flat sessions of each corner and
# writes the differences, flat minus Liberty. Runs in plain tclsh.
proc read_figures {path} {
  require_file $path
  set in [open $path]
  set lines [split [read -nonewline $in] \n]
  close $in
  if {[lindex $lines end] ne "end"} {
    puts stderr "FAIL  $path is incomplete"
    exit 1
  }
  set figures {}
  set endpoints {}
  set worst {}
  foreach line $lines {
    switch -- [lindex $line 0] {
      figure   { dict set figures [lindex $line 1] [lindex $line 2] }
      worst    { lappend worst [lrange $line 1 end] }
      endpoint {
        lassign $line - side bank pin arrival slack
        dict set endpoints $side [list $bank $pin] [list $arrival $slack]
      }
    }
  }
  return [list $figures $endpoints $worst]
}

proc signed {value} {
  return [format %+.1f $value]
}

if {$view eq "compare"} {
  set dir     [setting OUT_DIR]
  set corners [setting CORNERS "slow typical fast"]
  set picks   [setting ENDPOINTS_PER_BANK 1]
  set out [open $dir/compare.rpt w]

  puts $out [format "%-8s %-22s %10s %10s %10s" corner figure liberty flat difference]
  set spreads {}
  set tables {}
  set worst_paths {}
  foreach corner $corners {
    lassign [read_figures $dir/liberty_$corner.fig] lib_figures lib_endpoints lib_worst
    lassign [read_figures $dir/flat_$corner.fig] flat_figures flat_endpoints flat_worst
    foreach {view entries} [list liberty $lib_worst flat $flat_worst] {
      foreach entry $entries {
        lassign $entry side slack pin
        lappend worst_paths [format "%-8s %-8s %-5s %8.1f  %s" $corner $view $side $slack $pin]
      }
    }
    foreach name [dict keys $lib_figures] {
      set a [dict get $lib_figures $name]
      if {![dict exists $flat_figures $name] || ![string is double -strict $a]} {
        continue
      }
      set b [dict get $flat_figures $name]
      puts $out [format "%-8s %-22s %10.1f %10.1f %10s" $corner $name $a $b [signed [expr {$b - $a}]]]
    }

    # Endpoints reached from a bank in both views, with the worst of each
    # bank by its Liberty slack, and the spread of the difference over all
    foreach side {setup hold} {
      if {![dict exists $lib_endpoints $side] || ![dict exists $flat_endpoints $side]} {
        puts stderr "FAIL  no $side endpoints at corner $corner"
        exit 1
      }
      set shared {}
      dict for {key entry} [dict get $lib_endpoints $side] {
        if {[dict exists $flat_endpoints $side $key]} {
          lassign $key bank pin
          lassign $entry arrival slack
          lassign [dict get $flat_endpoints $side $key] flat_arrival flat_slack
          lappend shared [list $bank $pin $arrival $flat_arrival $slack $flat_slack]
        }
      }
      if {![llength $shared]} {
        puts stderr "FAIL  no shared $side endpoint at corner $corner"
        exit 1
      }
      set line [format "%-8s %-5s %8d %8d %8d" $corner $side [dict size [dict get $lib_endpoints $side]] \
        [dict size [dict get $flat_endpoints $side]] [llength $shared]]
      foreach {flat_index lib_index} {3 2 5 4} {
        set differences [lsort -real [lmap entry $shared {
          expr {[lindex $entry $flat_index] - [lindex $entry $lib_index]}
        }]]
        set sum [tcl::mathop::+ 0.0 {*}$differences]
        append line [format " %8s %8s %8s" [signed [lindex $differences 0]] \
          [signed [expr {$sum / [llength $differences]}]] [signed [lindex $differences end]]]
      }
      lappend spreads $line

      set ranked [lsort -real -index 4 $shared]
      foreach bank [lsort -unique [lmap entry $shared { lindex $entry 0 }]] {
        set taken 0
        foreach entry $ranked {
          if {[lindex $entry 0] ne $bank || $taken >= $picks} {
            continue
          }
          incr taken
          lassign $entry - pin arrival flat_arrival slack flat_slack
          lappend tables [format "%-8s %-5s %-9s %9.1f %9.1f %7s %8.1f %8.1f  %s" $corner $side $bank \
            $arrival $flat_arrival [signed [expr {$flat_arrival - $arrival}]] $slack $flat_slack $pin]
        }
      }
    }
  }
  puts $out ""
  puts $out [format "%-8s %-5s %8s %8s %8s %26s %26s" "" "" endpoints "" "" "arrival, flat - liberty" \
    "slack, flat - liberty"]
  puts $out [format "%-8s %-5s %8s %8s %8s %8s %8s %8s %8s %8s %8s" corner check liberty flat shared \
    min mean max min mean max]
  foreach line $spreads {
    puts $out $line
  }
  puts $out ""
  puts $out [format "%-8s %-5s %-9s %9s %9s %7s %8s %8s  %s" corner check bank "arr lib" "arr flat" diff \
    "slk lib" "slk flat" endpoint]
  foreach line $tables {
    puts $out $line
  }
  puts $out ""
  puts $out [format "%-8s %-8s %-5s %8s  %s" corner view check slack endpoint]
  foreach line $worst_paths {
    puts $out $line
  }
  puts $out "end"
  close $out
  exit 0
}

# ----------------------------------------------------------------------------
# Session inputs
# ----------------------------------------------------------------------------
source flow/platform.tcl
set_thread_count [setting THREADS 1]

set corner      [setting CORNER]
set mode        [setting MODE func]
set top_netlist [setting TOP_NETLIST]
set top_spef    [setting TOP_SPEF]
set figures_out [setting FIGURES]
set sdc_file    sdc/mtu_top_$mode.sdc
if {$view ni {liberty flat}} {
  puts stderr "FAIL  unknown view $view"
  exit 2
}
if {![dict exists $corner_codes $corner]} {
  puts stderr "FAIL  unknown corner $corner"
  exit 2
}
foreach file [list $top_netlist $top_spef $sdc_file] {
  require_file $file
}

set ::env(BUILD_DIR) [file normalize [setting BUILD_DIR build]]
source flow/mtu_bank.tcl
set srams $sram_masters
source flow/mtu_top.tcl
set srams [lsort -unique [concat $srams $sram_masters]]
set banks [lsort [dict keys $bank_places]]

proc fail_now {text} {
  puts stderr "FAIL  $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------
foreach lib [concat [cell_libs $corner] [macro_libs $srams]] {
  read_liberty $lib
}
if {$view eq "liberty"} {
  set bank_lib [setting BANK_LIB]
  require_file $bank_lib
  read_liberty $bank_lib
  read_verilog $top_netlist
  tee -variable messages {link_design mtu_top}
} else {
  set bank_netlist [setting BANK_NETLIST]
  set bank_spef    [setting BANK_SPEF]
  require_file $bank_netlist
  require_file $bank_spef
  read_verilog $bank_netlist
  read_verilog $top_netlist
  tee -variable messages {link_design -hier mtu_top}
}
if {[regexp -line {^\[WARNING STA-0198\].*$} $messages line]} {
  fail_now "unlinked cell: $line"
}
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {$cell eq ""} {
    fail_now "no bank instance $bank"
  }
  if {$view eq "liberty" && [get_property $cell liberty_cell] eq ""} {
    fail_now "$bank has no Liberty cell"
  }
}

set files [list {} $top_spef]
if {$view eq "flat"} {
  foreach bank $banks {
    lappend files $bank $bank_spef
  }
}
set strays 0
foreach {path file} $files {
  set command [expr {$path eq "" ? [list read_spef $file] : [list read_spef -path $path $file]}]
  tee -variable messages $command
  incr strays [regexp -all -line {^\[WARNING STA-16\d\d\]} $messages]
}
if {$strays} {
  fail_now "$strays parasitics warnings: the netlists and parasitics do not match"
}

# As in flat timing, port budgets count from the built tree
set ::clock_tree_built 1
tee -variable messages [list read_sdc $sdc_file]
if {[regexp -line {^\[WARNING STA-[0-9]+\] .*(not found|does nothing).*$} $messages line]} {
  fail_now "constraint matches nothing: $line"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
set out [open $figures_out.part w]
puts $out "view $view corner $corner mode $mode"
puts $out "figure setup_wns [format %.1f [sta::worst_slack -max]]"
puts $out "figure hold_wns [format %.1f [sta::worst_slack -min]]"
puts $out "figure port_reference_mean [format %.1f [mean_clock_arrival clk]]"

# Endpoints of paths through a set of pins: {pin arrival slack} each
proc endpoints {side option pins} {
  tee -quiet -variable text [list report_checks -path_delay $side $option $pins \
    -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $line \
        -> pin required arrival slack]} {
      lappend found [list $pin $arrival $slack]
    }
  }
  return $found
}

proc boundary_pins {bank direction} {
  set found {}
  foreach pin [get_pins -filter "direction == $direction" $bank/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {![string match scan_* $name] && $name ne "clk"} {
      lappend found $pin
    }
  }
  return $found
}

# Through the bank boundary, scan pins left out. Paths out of a bank end on
# the top's registers in both views, so their arrivals are compared pin by
# pin. Paths into a bank end on its pins in the Liberty view and on its
# registers in the flat one, so only their slack is compared.
foreach {side name} {max setup min hold} {
  set worst_in  {}
  set worst_out {}
  foreach bank $banks {
    set inputs  [boundary_pins $bank input]
    set outputs [boundary_pins $bank output]
    if {![llength $inputs] || ![llength $outputs]} {
      fail_now "no boundary pins on $bank"
    }

    set into [endpoints $side [expr {$view eq "liberty" ? "-to" : "-through"}] $inputs]
    foreach entry $into {
      lappend worst_in [lindex $entry 2]
    }
    set from [endpoints $side -through $outputs]
    foreach entry $from {
      lassign $entry pin arrival slack
      lappend worst_out $slack
      puts $out [list endpoint $name $bank $pin $arrival $slack]
    }
    if {![llength $into] || ![llength $from]} {
      fail_now "no $name path through the pins of $bank"
    }
  }
  puts $out "figure ${name}_into_banks [lindex [lsort -real $worst_in] 0]"
  puts $out "figure ${name}_out_of_banks [lindex [lsort -real $worst_out] 0]"
}

# Three worst endpoints over every path group
foreach {side name} {max setup min hold} {
  tee -quiet -variable text [list report_checks -path_delay $side -group_path_count 3 \
    -endpoint_path_count 1 -format end -digits 1]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      lappend found [list $slack $pin]
    }
  }
  foreach entry [lrange [lsort -real -index 0 $found] 0 2] {
    puts $out [list worst $name {*}$entry]
  }
}

puts $out end
close $out
file rename -force $figures_out.part $figures_out
puts "compare views: $view $corner written to $figures_out"
