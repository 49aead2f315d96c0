# ============================================================================
# trunk_route_mtu_bank.tcl
# Trunk route settings of the bank
# ============================================================================

# One round cures the bank's step, but the views of the changed bank moved
# the top's detailed route off closure (46 violations at the pin edges of
# the node data SRAMs after four calls), so release 1.0 keeps the bank's
# route as the ECO left it (record handover_report)
set trunk_route_rounds 0
