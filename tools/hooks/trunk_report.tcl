# ============================================================================
# trunk_report.tcl
# Trunk nets that miss their layer range
# ============================================================================

# The layout tool's list of the nets held by set_net_routing that still have
# wire off their layers, pin hookups included
report_net_routing -violators > $layout_dir/reports/trunk_layers.rpt
