# ============================================================================
# report.tcl
# Stage figures: area, slack, congestion, cell counts
# ============================================================================

# The final stage has no number and comes last
proc stage_order {row} {
  if {[scan $row %d number] == 1} {
    return $number
  }
  return 1000
}

proc compare_stage_rows {first second} {
  return [expr {[stage_order $first] - [stage_order $second]}]
}

proc report_stage {file {congestion 0}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Area and cell counts
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  set taps 0
  set macros 0
  set registers 0
  set scan_registers 0
  set buffers 0
  set slvt 0
  set placed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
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
    if {[$inst isPlaced]} {
      incr placed
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match SDF* $name]} {
      incr scan_registers
      incr registers
    } elseif {[string match DFF* $name] || [string match ASYNC_DFF* $name]} {
      incr registers
    } elseif {[string match BUFx* $name] || [string match HB*x* $name]} {
      incr buffers
    }
  }
  set utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

  # Hardened blocks take their outline out of the area that the level's own
  # cells share
  set block_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $::sram_masters} {
      set block_area [expr {$block_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set free_utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area - $block_area) \
    / ($core_area - $block_area)}]

  # Padded cells and the scan enable's own loads
  set padded 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::padded_masters} {
      incr padded
    }
  }
  set enable_loads 0
  set enable_port [$block findBTerm scan_en]
  if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
    set enable_loads [llength [[$enable_port getNet] getITerms]]
  }
  set slvt_share  [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]

  # Setup slack at the slow corner, ideal clocks before the tree. Routed
  # stages set their own parasitics first.
  if {$placed > 0 && ![info exists ::parasitics_set]} {
    estimate_parasitics -placement
  }
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set whs "-"
  if {$::clock_tree_built} {
    set whs [format %.1f [sta::worst_slack -min]]
  }

  # The same in functional mode, which holds scan_en and scan_mode at 0 as
  # the functional constraints do. The flow's constraints leave them free.
  set held [get_ports -quiet {scan_en scan_mode}]
  set_case_analysis 0 $held
  set wns_func [sta::worst_slack -max]
  set tns_func [sta::total_negative_slack -max]
  unset_case_analysis $held

  # Global route on the saved placement, for its congestion only
  set usage "-"
  set overflow "-"
  set tightest "-"
  if {$congestion} {
    if {![info exists ::routing_log]} {
      tee -variable ::routing_log -quiet {global_route -allow_congestion -verbose}
    }
    foreach line [split $::routing_log \n] {
      if {[regexp {^Total\s+\d+\s+\d+\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> use h v total]} {
        set usage "$use %"
        set overflow "$total (max H $h, max V $v)"
      }
      if {[regexp {GRT-9011\] (.*)} $line -> text]} {
        set tightest $text
      }
    }
  }

  set out [open $file w]
  puts $out [format "%-22s %s" stage $::env(STAGE)]
  puts $out [format "%-22s %.1f um2" core_area $core_area]
  puts $out [format "%-22s %.1f um2" cell_area $cell_area]
  puts $out [format "%-22s %.1f um2" macro_area $macro_area]
  puts $out [format "%-22s %.1f %%" utilisation $utilisation]
  puts $out [format "%-22s %.1f %%" utilisation_free $free_utilisation]
  puts $out [format "%-22s %d" cells $cells]
  puts $out [format "%-22s %d" taps $taps]
  puts $out [format "%-22s %d" macros $macros]
  puts $out [format "%-22s %d" registers $registers]
  puts $out [format "%-22s %d" scan_registers $scan_registers]
  puts $out [format "%-22s %d" buffers $buffers]
  puts $out [format "%-22s %d" padded_cells $padded]
  puts $out [format "%-22s %d" scan_enable_loads $enable_loads]
  puts $out [format "%-22s %.1f %%" slvt_share $slvt_share]
  puts $out [format "%-22s %.1f ps" wns $wns]
  puts $out [format "%-22s %.1f ps" tns $tns]
  puts $out [format "%-22s %s ps" hold_wns $whs]
  puts $out [format "%-22s %.1f ps" wns_func $wns_func]
  puts $out [format "%-22s %.1f ps" tns_func $tns_func]
  puts $out [format "%-22s %s" routing_usage $usage]
  puts $out [format "%-22s %s" overflow $overflow]
  puts $out [format "%-22s %s" tightest_area $tightest]
  close $out

  # Figures for the runs table, one line a stage, in stage order. A stage
  # that runs again replaces its own line; the lines of later stages stay,
  # since a later stage whose inputs did not change keeps its results.
  set summary [file join [file dirname [file dirname $file]] summary.tsv]
  set row [list $::env(STAGE_FILE) [format %.1f $free_utilisation] $cells $registers \
    $scan_registers [format %.1f $slvt_share] [format %.1f $wns] [format %.1f $tns] \
    [format %.1f $wns_func] [format %.1f $tns_func] $whs [lindex $overflow 0]]
  set rows {}
  if {[file exists $summary]} {
    set in [open $summary]
    foreach line [split [read -nonewline $in] \n] {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "stage" && [lindex $fields 0] ne $::env(STAGE_FILE)} {
        lappend rows $line
      }
    }
    close $in
  }
  lappend rows [join $row \t]
  set rows [lsort -command compare_stage_rows $rows]
  set out [open $summary w]
  puts $out [join {stage utilisation_pct cells registers scan_registers slvt_pct wns_ps tns_ps wns_func_ps tns_func_ps hold_ps overflow} \t]
  puts $out [join $rows \n]
  close $out

  if {$::clock_tree_built} {
    report_clock_figures [file rootname $file].clock
  }

  puts "report: [join $row { }]"
  report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file rootname $file].paths
}

# ----------------------------------------------------------------------------
# Clock figures at each corner
# ----------------------------------------------------------------------------
# Insertion counts the clock tree inside a hardened block as its Liberty
# gives it. Skew across blocks compares the late arrivals at their clock
# pins.
proc report_clock_figures {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    tee -quiet -variable text [list report_clock_latency -include_internal_latency \
      -scenes $corner -clocks clk -digits 1]
    # The registers are rising-edge ones, so the rise block counts
    set insertion 0.0
    set rising 0
    foreach line [split $text \n] {
      if {[regexp {^rise -> rise} $line]} {
        set rising 1
      } elseif {[regexp {^fall -> fall} $line]} {
        set rising 0
      }
      if {$rising && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
        set insertion [expr {max($insertion, $late)}]
      }
    }
    set arrivals {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] || [$master getName] in $::sram_masters} {
        continue
      }
      set pin [$inst getName]/clk
      tee -quiet -variable text [list report_arrival -scene $corner -digits 1 $pin]
      if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        dict set arrivals $pin $late
      }
    }
    puts $out [format "%-8s insertion %.1f ps" $corner $insertion]
    if {[dict size $arrivals]} {
      set values [dict values $arrivals]
      puts $out [format "%-8s skew across blocks %.1f ps" $corner \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
      dict for {pin late} $arrivals {
        puts $out [format "%-8s %-20s %.1f ps" $corner $pin $late]
      }
    }
  }
  close $out
}
