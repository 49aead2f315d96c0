#!/usr/bin/env tclsh
# ============================================================================
# run_eco.tcl
# Release 1.1 layout ECO: steps whose inputs changed in content
# ============================================================================

# Runs in the patched copy of the project, whose build folder takes the ECO's
# results. RELEASE_BUILD is the build folder of release 1.0.
set eco_dir    [file normalize [file dirname [info script]]]
set copy_dir   [pwd]
set build_dir  $copy_dir/build
set release    [file normalize $env(RELEASE_BUILD)]
set threads    $env(THREADS)
set flow_dir   $copy_dir/flow
set bank_dir   $build_dir/mtu_bank
set top_dir    $build_dir/mtu_top
set released   $release/mtu_bank/layout/final.odb

file mkdir $bank_dir/layout/logs $bank_dir/layout/reports $top_dir/layout/logs $top_dir/layout/reports $top_dir/synth

proc fingerprint {files} {
  foreach file $files {
    if {![file exists $file]} {
      puts stderr "missing input: $file"
      exit 1
    }
  }
  set digests {}
  foreach line [split [exec sha256sum {*}$files] \n] {
    lappend digests [lindex $line 0]
  }
  return [join $digests \n]
}

# A step is skipped when its record matches its inputs and its result exists
proc step {name result inputs body} {
  set record [file rootname $result].inputs
  set print [fingerprint $inputs]
  if {[file exists $record] && [file exists $result]} {
    set in [open $record]
    set current [read -nonewline $in]
    close $in
    if {$current eq $print} {
      puts "eco $name: up to date"
      return
    }
  }
  puts "eco $name: running"
  file delete $record
  set start [clock seconds]
  if {[catch {uplevel #0 $body} message]} {
    puts stderr "eco $name: failed: $message"
    exit 1
  }
  set out [open $record w]
  puts $out $print
  close $out
  puts "eco $name: done in [expr {[clock seconds] - $start}] s"
}

proc layout_env {level stage file input {corner ""}} {
  global env flow_dir build_dir copy_dir
  set env(FLOW_DIR)   $flow_dir
  set env(LEVEL)      $level
  set env(STAGE)      $stage
  set env(STAGE_FILE) $file
  set env(LAYOUT_DIR) $build_dir/$level/layout
  set env(BUILD_DIR)  $build_dir
  set env(NETLIST)    $build_dir/$level/synth/netlist.v
  set env(SDC_FILE)   $copy_dir/sdc/$level.sdc
  set env(INPUT_DB)   $input
  set env(CORNER)     $corner
}

proc run_tool {tool script log} {
  global threads
  if {[catch {exec {*}$tool -exit -no_init -threads $threads $script >& $log} message]} {
    error "$script failed, see $log: [exec tail -n 6 $log]"
  }
}

# Inputs that every layout step of a level reads
proc flow_inputs {level} {
  global flow_dir copy_dir env
  set inputs [list $flow_dir/platform.tcl $flow_dir/open.tcl $flow_dir/report.tcl \
    $flow_dir/padding.tcl $flow_dir/$level.tcl $copy_dir/sdc/$level.sdc $env(SIGNOFF_HELPER)]
  lappend inputs {*}[lsort [glob -nocomplain $env(LAYOUT_HOOKS)/*.tcl $env(LAYOUT_HOOKS)/eco/*.tcl]]
  return $inputs
}

set layout $bank_dir/layout
set netlist $bank_dir/synth/netlist.v

# ----------------------------------------------------------------------------
# Released databases as the frozen check's start
# ----------------------------------------------------------------------------
# The bank's routed DEF, and the top's netlist, since the top keeps its DEF
foreach {level file} {mtu_bank final.def mtu_top final.v} {
  set start $release/$level/layout/$file
  step release_$level $build_dir/$level/release/$file [list $start] {
    file mkdir $build_dir/$level/release
    file copy -force $start $build_dir/$level/release/$file
  }
}

# ----------------------------------------------------------------------------
# Target netlist: the patched synthesis with the released scan connections
# ----------------------------------------------------------------------------
step target $bank_dir/synth/target.v [list $released $netlist $eco_dir/scan_dump.tcl $eco_dir/scan_target.py] {
  exec env DB=$released OUT=$bank_dir/synth/scan.tsv $env(LAYOUT_TOOL) -exit -no_init \
    $eco_dir/scan_dump.tcl >& $layout/logs/scan_dump.log
  exec python3 $eco_dir/scan_target.py $bank_dir/synth/scan.tsv $netlist $bank_dir/synth/target.v >@ stdout
}

# ----------------------------------------------------------------------------
# Bank: netlist change, trunk route, final stage and views
# ----------------------------------------------------------------------------
step eco $layout/1_eco.odb [concat [flow_inputs mtu_bank] [list $released $bank_dir/synth/target.v $eco_dir/layout.tcl]] {
  layout_env mtu_bank eco_1_1 1_eco $released
  set env(ECO_NETLIST) $bank_dir/synth/target.v
  run_tool $env(LAYOUT_TOOL) $eco_dir/layout.tcl $layout/logs/1_eco.log
}

step trunk_route $layout/2_trunk_route.odb [concat [flow_inputs mtu_bank] [list $layout/1_eco.odb \
    $flow_dir/trunk_route.tcl $flow_dir/trunk_route_mtu_bank.tcl $flow_dir/extract_open.tcl]] {
  layout_env mtu_bank trunk_route 2_trunk_route $layout/1_eco.odb
  run_tool $env(LAYOUT_TOOL) $flow_dir/trunk_route.tcl $layout/logs/2_trunk_route.log
}

step final $layout/final.odb [concat [flow_inputs mtu_bank] [list $layout/2_trunk_route.odb \
    $flow_dir/final.tcl $flow_dir/stream_gds.py]] {
  layout_env mtu_bank final final $layout/2_trunk_route.odb
  run_tool $env(LAYOUT_TOOL) $flow_dir/final.tcl $layout/logs/final.log
}

# Each corner's view in a session of its own
step abstract $layout/abstract.done [concat [flow_inputs mtu_bank] [list $layout/2_trunk_route.odb $flow_dir/abstract.tcl]] {
  foreach corner {slow typical fast} {
    layout_env mtu_bank abstract abstract $layout/2_trunk_route.odb $corner
    run_tool $env(LAYOUT_TOOL) $flow_dir/abstract.tcl $layout/logs/abstract_$corner.log
  }
  close [open $layout/abstract.done w]
}

# ----------------------------------------------------------------------------
# Top: the released database with the changed bank's GDS
# ----------------------------------------------------------------------------
set top_files {layout/final.def layout/final.v layout/final.spef layout/final.odb synth/netlist.v}
set top_inputs {}
foreach file $top_files {
  lappend top_inputs $release/mtu_top/$file
}
step top $top_dir/layout/final.gds [concat $top_inputs [list $layout/final.gds $layout/mtu_bank.lef \
    $flow_dir/platform.tcl $flow_dir/mtu_top.tcl $flow_dir/stream_gds.py $eco_dir/top_gds.tcl]] {
  foreach file $top_files {
    file copy -force $release/mtu_top/$file $top_dir/$file
  }
  layout_env mtu_top final final ""
  exec $env(PICTURE_TOOL) -exit -no_init $eco_dir/top_gds.tcl >& $top_dir/layout/logs/top_gds.log
}

# Top views with the changed bank's Liberty, each corner in a session of its
# own, from the top's release 1.0 database of its abstract stage
set top_layout $top_dir/layout
set top_abstract {13_trunk_route.odb 13_trunk_route.spef}
set top_view_inputs [concat [flow_inputs mtu_top] [list $flow_dir/abstract.tcl $layout/abstract.done]]
foreach file $top_abstract {
  lappend top_view_inputs $release/mtu_top/layout/$file
}
foreach corner {slow typical fast} {
  lappend top_view_inputs $layout/mtu_bank_$corner.lib
}
step top_views $top_layout/abstract.done $top_view_inputs {
  foreach file $top_abstract {
    file copy -force $release/mtu_top/layout/$file $top_layout/$file
  }
  foreach corner {slow typical fast} {
    layout_env mtu_top abstract abstract $top_layout/13_trunk_route.odb $corner
    run_tool $env(LAYOUT_TOOL) $flow_dir/abstract.tcl $top_layout/logs/abstract_$corner.log
  }
  close [open $top_layout/abstract.done w]
}
