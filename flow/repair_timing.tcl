# ============================================================================
# repair_timing.tcl
# Setup and hold repair behind the clock tree
# ============================================================================

# open.tcl reads the constraints again with the tree built, so the port
# budgets count from the registers' mean clock arrival
source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement
report_checks -path_delay min_max -group_path_count 5 -digits 1 \
  > $layout_dir/reports/repair_timing_before.paths

# ----------------------------------------------------------------------------
# Setup, then hold at both corners
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 \
  -format full_clock_expanded > $layout_dir/reports/repair_timing.hold
save_stage
