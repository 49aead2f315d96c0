# ============================================================================
# abstract.tcl
# Bank abstract and timing view of one corner
# ============================================================================

# The view is written from the constraints without their driving cells,
# because the model would count the clock port's driver into every arc.
set corner $::env(CORNER)
set view_sdc $::env(LAYOUT_DIR)/abstract_$corner.sdc
set in [open $::env(SDC_FILE)]
set out [open $view_sdc w]
foreach line [split [read -nonewline $in] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $out $line
  }
}
close $in
close $out
set ::env(SDC_FILE) $view_sdc

source $::env(FLOW_DIR)/open.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The routed stage's own SPEF serves every corner, since the kit has one set
# of extraction rules
set spef [file rootname $::env(INPUT_DB)].spef
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && [file exists $spef]} {
  read_spef $spef
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef $layout_dir/abstract_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $layout_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $layout_dir/${level}_$corner.lib
report_clock_latency > $layout_dir/reports/abstract_$corner.latency
