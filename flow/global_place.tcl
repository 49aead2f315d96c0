# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

global_placement -timing_driven -density $place_density

save_stage 1
