# ============================================================================
# detail_route.tcl
# Detailed route and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

# The guides are not kept in the database, so the nets are routed globally
# again on the same placement
layout_hook trunk_layers
global_route -allow_congestion

proc route_violations {file} {
  set report [open $file]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

set drc_report $layout_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit
set violations [route_violations $drc_report]

# The router stops when its count no longer falls, and a further call goes
# on from the wires that it left. It is called again while the count falls:
# on the top, the first call stopped at 92 violations.
for {set call 2} {$call <= 4 && $violations > 0} {incr call} {
  detailed_route -output_drc $drc_report -droute_time_limit $route_time_limit
  set left [route_violations $drc_report]
  puts "detailed route, call $call: $violations to $left violations"
  set falling [expr {$left < $violations}]
  set violations $left
  if {!$falling} {
    break
  }
}

# A route left with violations is saved for a look and then stops the
# stage, since extraction refuses shorts
if {$violations} {
  write_db $layout_dir/$::env(STAGE_FILE).odb
  write_def $layout_dir/$::env(STAGE_FILE).def
  error "detailed routing left $violations violations"
}

# The kit has one set of extraction rules, which serves both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $layout_dir/$::env(STAGE_FILE).spef
write_spef $spef
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}
set ::parasitics_set 1

save_stage
