# ============================================================================
# detail_place.tcl
# Legal placement
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 1
