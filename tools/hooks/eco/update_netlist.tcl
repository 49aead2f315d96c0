# ============================================================================
# update_netlist.tcl
# Functional ECO: the routed database takes on the patched netlist
# ============================================================================

# laypnr's update_netlist changes the database until every register, macro
# and output port gets the signal of the new netlist, and keeps the cells
# that still serve. New cells get a place near their loads, not a legal one.
tee -variable eco_update_messages [list update_netlist $::env(ECO_NETLIST)]
set eco_update_log [open $::env(LAYOUT_DIR)/reports/eco_update.log w]
puts $eco_update_log $eco_update_messages
close $eco_update_log
