# ============================================================================
# trunk_route_mtu_bank.tcl
# Trunk route settings of the bank
# ============================================================================

# One round moves the bank's last clock jumper onto the trunk layers
set trunk_route_rounds 1
