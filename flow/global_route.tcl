# ============================================================================
# global_route.tcl
# Global route, repair on the routes, congestion
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

layout_hook trunk_layers
global_route -allow_congestion

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------
# Hold on placement estimates came out up to 25 ps better than on extracted
# routes, so hold is repaired again here, where the wires are known. The
# repair routes only the nets that it changes: routed again from scratch,
# the top's nets took detours around the new buffers and lost 390 ps.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement -verbose
tee -variable ::routing_log [list global_route -end_incremental -verbose -allow_congestion \
  -congestion_report_file $layout_dir/reports/congestion.rpt]

# ----------------------------------------------------------------------------
# Timing and congestion of the final routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set ::parasitics_set 1

save_stage 1
