# ============================================================================
# detail_route.tcl
# Detailed route and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

# The guides are not kept in the database, so the nets are routed globally
# again on the same placement
global_route -allow_congestion
detailed_route \
  -output_drc $layout_dir/reports/route_drc.rpt \
  -droute_time_limit $route_time_limit

# A route left with violations is saved for a look and then stops the
# stage, since extraction refuses shorts
set report [open $layout_dir/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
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
