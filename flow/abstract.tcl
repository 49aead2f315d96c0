# ============================================================================
# abstract.tcl
# Bank abstract and timing view for the top
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $layout_dir/$level.lef
write_timing_model -library_name ${level}_slow $layout_dir/$level.lib
