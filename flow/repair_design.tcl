# ============================================================================
# repair_design.tcl
# Slew, capacitance and fanout repair after placement
# ============================================================================

source $::env(FLOW_DIR)/open.tcl

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------
# Timing-driven placement buffers most inputs, but leaves a port whose only
# load is a gate (req_valid into an AND2 in the bank). Each such input gets a
# buffer of its own, so that every port meets a buffer first.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" \
      || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set gates 0
  foreach iterm $loads {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates == 0} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name input_buffer -net_name [$bterm getName]_buffered
  incr buffered
}
puts "input buffers added: $buffered"

save_stage
