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

# Steps that only the chosen layout tool offers are sourced from its hook
# folder, and skipped by a tool without one
proc layout_hook {name} {
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""
      && [file exists $::env(LAYOUT_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
  }
}


# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Placement is timed at the slow corner alone. From the clock tree on, hold
# is repaired at the fast corner too. A block's view is written from one
# corner a session.
set corners {slow}
if {$stage in {cts repair_timing global_route detail_route final}} {
  set corners {slow fast}
}
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corners [list $::env(CORNER)]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
foreach corner $corners {
  set libs [concat [cell_libs $corner] [macro_libs $sram_masters] [dict get $block_libs $corner]]
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$::env(INPUT_DB) eq ""} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs [macro_lefs $sram_masters] $block_lefs] {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_db $::env(INPUT_DB)
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A constraint whose objects are not found would leave paths untimed or
# timed against the wrong budget without a word, so it stops the stage. Port
# budgets follow the clock tree once it is built (the SDC reads
# ::clock_tree_built), which the tree stage marks in the database.
proc read_constraints {} {
  set block [ord::get_db_block]
  set ::clock_tree_built 0
  if {[odb::dbBoolProperty_find $block clock_tree_built] ne "NULL"} {
    set ::clock_tree_built 1
  }
  tee -variable messages [list read_sdc $::env(SDC_FILE)]
  set unmatched [regexp -all -line -inline {^\[WARNING STA-[0-9]+\] .*(not found|does nothing).*$} $messages]
  if {[llength $unmatched]} {
    error "[expr {[llength $unmatched] / 2}] constraints of $::env(SDC_FILE) match nothing"
  }
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source $flow_dir/padding.tcl

# Routing layers need the tracks, which the floorplan makes
if {$::env(INPUT_DB) ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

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
