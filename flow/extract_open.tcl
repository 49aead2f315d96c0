# ============================================================================
# extract_open.tcl
# Extraction of a routed DEF by the open extractor
# ============================================================================

set flow_dir $::env(FLOW_DIR)
set level    $::env(LEVEL)

source $flow_dir/platform.tcl
source $flow_dir/$level.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $sram_masters] $block_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance. They take the values of
# the kit's wire model, which lists them in kilohms.
set tech [ord::get_db_tech]
set model [open $platform_dir/setRC.tcl]
foreach line [split [read $model] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $model

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
