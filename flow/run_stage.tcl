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
  floorplan     1_floorplan
  pdn           2_pdn
  scan_swap     3_scan_swap
  global_place  4_global_place
  scan_stitch   5_scan_stitch
  repair_design 6_repair_design
  detail_place  7_detail_place
  abstract      8_abstract
  picture       9_picture
}
if {![dict exists $stages $target]} {
  puts stderr "unknown stage $target (stages: [dict keys $stages])"
  exit 2
}

set netlist [expr {[info exists env(NETLIST)] && $env(NETLIST) ne "" \
  ? $env(NETLIST) : "$build_dir/$level/synth/netlist.v"}]
set sdc [expr {[info exists env(SDC)] && $env(SDC) ne "" \
  ? $env(SDC) : "$root_dir/sdc/$level.sdc"}]

# ----------------------------------------------------------------------------
# Inputs of a stage
# ----------------------------------------------------------------------------
proc stage_inputs {stage previous} {
  global flow_dir level layout_dir netlist sdc build_dir env
  set inputs [list \
    $flow_dir/platform.tcl $flow_dir/open.tcl $flow_dir/report.tcl \
    $flow_dir/padding.tcl $flow_dir/$level.tcl $flow_dir/$stage.tcl $sdc]
  if {[info exists env(SIGNOFF_HELPER)]} {
    lappend inputs $env(SIGNOFF_HELPER)
  }
  foreach extra [list $flow_dir/${stage}_$level.tcl] {
    if {[file exists $extra]} {
      lappend inputs $extra
    }
  }
  if {$level eq "mtu_top"} {
    lappend inputs $build_dir/mtu_bank/layout/mtu_bank.lef \
                   $build_dir/mtu_bank/layout/mtu_bank.lib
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
  return [exec sha256sum {*}$files]
}

# ----------------------------------------------------------------------------
# Run each stage up to the target whose inputs differ from its last run
# ----------------------------------------------------------------------------
file mkdir $layout_dir/logs $layout_dir/reports

set previous ""
foreach {stage file} $stages {
  if {$stage eq "picture" && $target ne "picture"} {
    break
  }
  if {$stage eq "abstract" && $target ne "abstract"} {
    continue
  }

  set inputs [stage_inputs $stage $previous]
  set print  [fingerprint $inputs]
  set record $layout_dir/$file.inputs
  set result $layout_dir/$file.odb
  if {$stage in {abstract picture}} {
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
  } else {
    puts "$level $stage: running"
    file delete $record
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
    set log $layout_dir/logs/$file.log
    set start [clock seconds]
    if {[catch {exec {*}$tool -exit -no_init -threads $threads \
        $flow_dir/$stage.tcl >& $log} message]} {
      puts stderr "$level $stage: failed, see $log"
      exit 1
    }
    if {$stage in {abstract picture}} {
      close [open $result w]
    }
    set out [open $record w]
    puts $out $print
    close $out
    puts "$level $stage: done in [expr {[clock seconds] - $start}] s"
  }

  if {$stage eq $target} {
    break
  }
  if {$stage ni {abstract picture}} {
    set previous $file
  }
}
