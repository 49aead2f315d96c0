# ============================================================================
# mtu_top.sdc
# Top-level constraints, scan left free
# ============================================================================

if {[info commands at_mean_arrival] eq ""} { source $::env(SIGNOFF_HELPER) }

# The shift mode file sets scan_shift before it reads this file
if {![info exists ::scan_shift]} { set ::scan_shift 0 }

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period [expr {$::scan_shift ? 10000 : 1250}]
set apb_period  10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 38 [get_clocks {clk apb_pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk apb_pclk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have Liberty at the typical corner only, so their own
# delays take twice the derate of the cells
foreach macro {fakeram7_64x256 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays outside the unit, counted from the mean clock arrival at the
# registers. In shift every port gets half of the 10 ns tester period.
proc budget_ports {clock input output inputs outputs} {
  set outside [at_mean_arrival $clock]
  if {$::scan_shift} {
    set period [get_property [get_clocks $clock] period]
    set input  [expr {0.5 * $period}]
    set output [expr {0.5 * $period}]
  }
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $input  $inputs
    set_input_delay  {*}$outside -min 0       $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $output $outputs
    set_output_delay {*}$outside -min 0       $outputs
  }
}

# CXL requests (west) and responses (north)
budget_ports clk 500 500 \
  [get_ports -filter "direction == input" cxl_*] \
  [get_ports -filter "direction == output" cxl_*]

# Verify port to the crypto engine (north)
budget_ports clk 560 560 \
  [get_ports -filter "direction == input" vfy_*] \
  [get_ports -filter "direction == output" vfy_*]

# Metadata port to the DRAM scheduler (east)
budget_ports clk 625 625 \
  [get_ports -filter "direction == input" mdp_*] \
  [get_ports -filter "direction == output" mdp_*]

# APB (south), half of its own period
budget_ports apb_pclk [expr {0.5 * $apb_period}] [expr {0.5 * $apb_period}] \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}] \
  [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# Scan (south). Chain 19 holds the APB-clock registers, all others the core
# clock's.
set apb_chain 19
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  set core_scan_in  [concat $core_scan_in  [get_ports "scan_in\[$chain\]"]]
  set core_scan_out [concat $core_scan_out [get_ports "scan_out\[$chain\]"]]
}

budget_ports clk [expr {0.5 * $core_period}] [expr {0.5 * $core_period}] \
  $core_scan_in $core_scan_out
budget_ports apb_pclk [expr {0.5 * $apb_period}] [expr {0.5 * $apb_period}] \
  [get_ports "scan_in\[$apb_chain\]"] [get_ports "scan_out\[$apb_chain\]"]

# scan_en and scan_mode reach registers of both clocks. They count from the
# APB clock, which leaves them a core period into the core domain. scan_mode
# also clears resets that reach outputs without a register (apb_pready,
# mdp_req_valid), so it takes no outside delay beyond shift.
budget_ports apb_pclk [expr {0.5 * $core_period}] 0 [get_ports scan_en] {}
budget_ports apb_pclk 0 0 [get_ports scan_mode] {}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and apb_presetn are asserted asynchronously and reach only their
# reset synchronisers, so the wire is bounded to one core period and removal
# is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
set core_registers [all_registers -clock clk]
set apb_registers  [all_registers -clock apb_pclk]

# clk and apb_pclk are asynchronous. Every path between their registers ends
# on a two-flop synchroniser or on a hold register that a synchronised
# handshake qualifies, so the wire is bounded to one core period and hold is
# not checked. Paths from ports stay timed against their own clock.
set_max_delay 1250 -ignore_clock_latency -from $apb_registers -to $core_registers
set_false_path -hold -from $apb_registers -to $core_registers
set_max_delay 1250 -ignore_clock_latency -from $core_registers -to $apb_registers
set_false_path -hold -from $core_registers -to $apb_registers
