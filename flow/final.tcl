# ============================================================================
# final.tcl
# Filler cells, hand-off database and GDS
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Every gap of every row is filled, taps left in place, since the kit's DRC
# deck judges the wells and implants of complete rows. Hard placement
# blockages only kept cells away from crowded pins, so they go first, or the
# rows under them would hold n-wells that reach no tap.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

set placed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    incr placed_fill
  }
}
puts "filler cells: $placed_fill"

# ----------------------------------------------------------------------------
# Timing on the routed wires
# ----------------------------------------------------------------------------
# The SPEF of the routed stage serves, since fillers change no net
set spef [file rootname $::env(INPUT_DB)].spef
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}
set ::parasitics_set 1

# Bank clock pins of the top balanced on the final wires by the threshold
# flavour of their trunk and chain cells (clock_flavours.tcl)
if {[file exists $flow_dir/eco_$level.tcl]} {
  source $flow_dir/eco_$level.tcl
}
if {[info exists clock_pin_branches] && [info exists clock_pin_slew_factor]} {
  source $flow_dir/clock_chains.tcl
  source $flow_dir/clock_lift.tcl
  source $flow_dir/clock_flavours.tcl
  set target [expr {[strip_register_mean] - [bank_latency $bank_views/reports/register_latency.rpt]}]
  if {[info exists clock_pin_latest] && $target > $clock_pin_latest} {
    set target $clock_pin_latest
  }
  set changed [balance_pins_by_flavour $clock_pin_branches $target \
    $clock_pin_slew_factor $clock_pin_slew_reference]
  puts "clock flavours: $changed cells changed"
}

save_stage

# ----------------------------------------------------------------------------
# Register clock latency, for the level above
# ----------------------------------------------------------------------------
# Mean clock arrival at the registers of clk, at the slow corner on the
# routed wires, counted from the loads of the clock port, so that the
# driving cell of the constraints is left out. The top balances the banks'
# clock pins by it.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [list $count [expr {$count ? $total / $count : 0.0}]]
}

set registers {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  if {![get_property [get_property $pin instance] is_macro]} {
    lappend registers $pin
  }
}
set port_loads [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
lassign [mean_arrival $registers] count register_mean
lassign [mean_arrival $port_loads] loads port_mean
if {$count == 0 || $loads == 0} {
  error "register latency: $count registers and $loads clock port loads with an arrival"
}
set out [open $layout_dir/reports/register_latency.rpt w]
puts $out [format "registers %d mean_latency_slow_ps %.1f" $count [expr {$register_mean - $port_mean}]]
close $out

# ----------------------------------------------------------------------------
# Hand-off netlist and parasitics
# ----------------------------------------------------------------------------
# Fillers, decaps and taps carry no signal and stay out of the netlist
write_verilog -remove_cells [concat $fill_masters [list $tap_master]] $layout_dir/final.v
file copy -force $spef $layout_dir/final.spef

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Cell layouts from the kit, then those of the hardened blocks. The SRAMs
# have no layout in the kit and stay empty cells, black boxes to the decks.
set gds_files [lmap vt {R L SL} { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
foreach lef $block_lefs {
  lappend gds_files [file join [file dirname $lef] final.gds]
}
set lef_files [concat [list $tech_lef] $cell_lefs [macro_lefs $sram_masters] $block_lefs]

exec klayout -zz \
  -rd design_def=$layout_dir/final.def \
  -rd out=$layout_dir/final.gds \
  -rd lyt=$platform_dir/KLayout/asap7.lyt \
  -rd lefs=[join $lef_files] \
  -rd gds=[join $gds_files] \
  -rd empty=$gds_allow_empty \
  -r $flow_dir/stream_gds.py >@ stdout 2>@ stderr
