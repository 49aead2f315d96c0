#!/usr/bin/env tclsh
# ============================================================================
# run_stage.tcl
# Runs layout stages whose inputs changed in content
# ============================================================================

lassign $argv level target

set flow_dir   [file normalize [file dirname [info script]]]
set root_dir   [file dirname $flow_dir]
set build_dir  [file normalize [expr {[info exists env(BUILD)] ? $env(BUILD) : "$root_dir/build"}]]
set layout_dir $build_dir/$level/layout
set threads    $env(THREADS)

# ----------------------------------------------------------------------------
# Stages in order, with the file name of their results
# ----------------------------------------------------------------------------
set stages {
  floorplan      1_floorplan
  pdn            2_pdn
  scan_swap      3_scan_swap
  global_place   4_global_place
  scan_stitch    5_scan_stitch
  repair_design  6_repair_design
  detail_place   7_detail_place
  cts            8_cts
  repair_timing  9_repair_timing
  global_route   10_global_route
  detail_route   11_detail_route
  eco            12_eco
  trunk_route    13_trunk_route
  final          final
}

# Side stages read the result of a main stage and write no database of
# their own. The stage they read can be moved by an environment variable.
set side_stages [dict create \
  place_check [list detail_place PLACE_CHECK_STAGE] \
  abstract    [list trunk_route ABSTRACT_STAGE] \
  picture     [list detail_place PICTURE_STAGE]]

if {![dict exists $stages $target] && ![dict exists $side_stages $target]} {
  puts stderr "unknown stage $target (stages: [dict keys $stages] [dict keys $side_stages])"
  exit 2
}

set last_stage $target
if {[dict exists $side_stages $target]} {
  lassign [dict get $side_stages $target] last_stage variable
  if {[info exists env($variable)] && $env($variable) ne ""} {
    set last_stage $env($variable)
  }
  if {![dict exists $stages $last_stage]} {
    puts stderr "$target: unknown source stage $last_stage"
    exit 2
  }
}

set netlist [expr {[info exists env(NETLIST)] && $env(NETLIST) ne "" \
  ? $env(NETLIST) : "$build_dir/$level/synth/netlist.v"}]
set sdc [expr {[info exists env(SDC)] && $env(SDC) ne "" \
  ? $env(SDC) : "$root_dir/sdc/$level.sdc"}]

# Timing views of a hardened block, one per corner
set corners {slow typical fast}

# ----------------------------------------------------------------------------
# Inputs of a stage
# ----------------------------------------------------------------------------
proc stage_inputs {stage previous} {
  global flow_dir level layout_dir netlist sdc build_dir env corners
  set inputs [list \
    $flow_dir/platform.tcl $flow_dir/open.tcl $flow_dir/report.tcl \
    $flow_dir/padding.tcl $flow_dir/$level.tcl $flow_dir/$stage.tcl $sdc]
  if {[info exists env(SIGNOFF_HELPER)]} {
    lappend inputs $env(SIGNOFF_HELPER)
  }
  if {[info exists env(LAYOUT_HOOKS)] && $env(LAYOUT_HOOKS) ne ""} {
    lappend inputs {*}[lsort [glob -nocomplain $env(LAYOUT_HOOKS)/*.tcl]]
  }
  # Files that only some stages source
  set sourced {detail_place spares.tcl cts clock_chains.tcl eco clock_chains.tcl eco clock_lift.tcl eco extract_open.tcl
    trunk_route extract_open.tcl final clock_chains.tcl final clock_lift.tcl
    final clock_flavours.tcl}
  foreach {user file} $sourced {
    if {$stage eq $user} {
      lappend inputs $flow_dir/$file
    }
  }
  foreach extra [list $flow_dir/${stage}_$level.tcl $flow_dir/scale_$stage.py] {
    if {[file exists $extra]} {
      lappend inputs $extra
    }
  }
  if {$stage eq "final"} {
    if {[file exists $flow_dir/eco_$level.tcl]} {
      lappend inputs $flow_dir/eco_$level.tcl
    }
    lappend inputs $flow_dir/stream_gds.py
  }
  if {$level eq "mtu_top"} {
    lappend inputs $build_dir/mtu_bank/layout/mtu_bank.lef
    foreach corner $corners {
      lappend inputs $build_dir/mtu_bank/layout/mtu_bank_$corner.lib
    }
    if {$stage eq "final"} {
      lappend inputs $build_dir/mtu_bank/layout/final.gds
    }
    if {$stage eq "cts"} {
      lappend inputs $build_dir/mtu_bank/layout/reports/register_latency.rpt
    }
  }
  if {$previous eq ""} {
    lappend inputs $netlist
  } else {
    lappend inputs $layout_dir/$previous.odb
  }
  return $inputs
}

proc fingerprint {files} {
  foreach file $files {
    if {![file exists $file]} {
      puts stderr "missing input: $file"
      exit 1
    }
  }
  # Digests alone, so that a build folder can move without a rerun
  set digests {}
  foreach line [split [exec sha256sum {*}$files] \n] {
    lappend digests [lindex $line 0]
  }
  return [join $digests \n]
}

# ----------------------------------------------------------------------------
# One stage: skipped when its inputs match the record of its last run
# ----------------------------------------------------------------------------
proc run_stage {stage file previous sessions} {
  global level layout_dir flow_dir build_dir netlist sdc threads env

  set print  [fingerprint [stage_inputs $stage $previous]]
  set record $layout_dir/$file.inputs
  set result $layout_dir/$file.odb
  if {![dict exists $::stages $stage]} {
    set result $layout_dir/$file.done
  }

  set current ""
  if {[file exists $record] && [file exists $result]} {
    set in [open $record]
    set current [read -nonewline $in]
    close $in
  }
  if {$current eq $print} {
    puts "$level $stage: up to date"
    return
  }

  puts "$level $stage: running"
  file delete $record $layout_dir/$file.done
  set env(FLOW_DIR)   $flow_dir
  set env(LEVEL)      $level
  set env(STAGE)      $stage
  set env(STAGE_FILE) $file
  set env(LAYOUT_DIR) $layout_dir
  set env(BUILD_DIR)  $build_dir
  set env(NETLIST)    $netlist
  set env(SDC_FILE)   $sdc
  set env(INPUT_DB)   [expr {$previous eq "" ? "" : "$layout_dir/$previous.odb"}]
  set tool $env(LAYOUT_TOOL)
  if {$stage eq "picture"} {
    set tool $env(PICTURE_TOOL)
  }

  set start [clock seconds]
  foreach session $sessions {
    set env(CORNER) $session
    set log $layout_dir/logs/$file.log
    if {$session ne ""} {
      set log $layout_dir/logs/${file}_$session.log
    }
    if {[catch {exec {*}$tool -exit -no_init -threads $threads \
        $flow_dir/$stage.tcl >& $log} message]} {
      puts stderr "$level $stage: failed, see $log"
      foreach line [lrange [split [exec tail -n 8 $log] \n] 0 end] {
        puts stderr "  $line"
      }
      exit 1
    }
  }
  if {![dict exists $::stages $stage]} {
    close [open $result w]
  }
  set out [open $record w]
  puts $out $print
  close $out
  puts "$level $stage: done in [expr {[clock seconds] - $start}] s"
}

# ----------------------------------------------------------------------------
# Main stages up to the one needed, then the side stage if asked for
# ----------------------------------------------------------------------------
file mkdir $layout_dir/logs $layout_dir/reports

set previous ""
foreach {stage file} $stages {
  run_stage $stage $file $previous {""}
  set previous $file
  if {$stage eq $last_stage} {
    break
  }
}

if {[dict exists $side_stages $target]} {
  # Each corner's timing view is written in a session of its own, because
  # with several corners loaded every view takes the slow clock-to-output.
  set sessions {""}
  if {$target eq "abstract"} {
    set sessions $corners
  }
  run_stage $target $target $previous $sessions
}
