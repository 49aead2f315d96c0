# ============================================================================
# repair_design.tcl
# Slew, capacitance and fanout repair after placement
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement
repair_design

save_stage
