# ============================================================================
# open.tcl
# Loads libraries, the design and constraints for a stage
# ============================================================================

set flow_dir   $::env(FLOW_DIR)
set level      $::env(LEVEL)
set stage      $::env(STAGE)
set layout_dir $::env(LAYOUT_DIR)

source $flow_dir/platform.tcl
source $flow_dir/$level.tcl
source $flow_dir/report.tcl

set_thread_count $::env(THREADS)

set macro_views [concat [macro_views $sram_masters] $block_views]

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
foreach lib $slow_libs {
  read_liberty $lib
}
foreach {lef lib} $macro_views {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$::env(INPUT_DB) eq ""} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach {lef lib} $macro_views {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_db $::env(INPUT_DB)
}

read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source $flow_dir/padding.tcl

# Routing layers need the tracks, which the floorplan makes
if {$::env(INPUT_DB) ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

set block [ord::get_db_block]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Stage results
# ----------------------------------------------------------------------------
proc save_stage {{congestion 0}} {
  global layout_dir
  set name $layout_dir/$::env(STAGE_FILE)
  write_db $name.odb
  write_def $name.def
  report_stage $layout_dir/reports/$::env(STAGE_FILE).rpt $congestion
}
