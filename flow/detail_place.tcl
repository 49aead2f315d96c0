# ============================================================================
# detail_place.tcl
# Legal placement
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

# Spare cells go in ahead of the tree, so that their flops are clocked
source $flow_dir/spares.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 1
