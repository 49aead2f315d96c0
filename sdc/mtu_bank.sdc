# ============================================================================
# mtu_bank.sdc
# Bank partition constraints, scan left free
# ============================================================================

if {[info commands at_mean_arrival] eq ""} { source $::env(SIGNOFF_HELPER) }

# The shift mode file sets scan_shift before it reads this file
if {![info exists ::scan_shift]} { set ::scan_shift 0 }

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set core_period [expr {$::scan_shift ? 10000 : 1250}]

create_clock -name clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have Liberty at the typical corner only, so their own
# delays take twice the derate of the cells
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# Every bank port is registered inside the bank. In functional mode the top
# uses 60% of the period on the way in and 50% on the way out.
set outside [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

if {$::scan_shift} {
  set input_budget  [expr {0.5 * $core_period}]
  set output_budget [expr {0.5 * $core_period}]
} else {
  set input_budget  [expr {0.6 * $core_period}]
  set output_budget [expr {0.5 * $core_period}]
}

set_input_delay  {*}$outside -max $input_budget  $inputs
set_input_delay  {*}$outside -min 0              $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0              $outputs
