# ============================================================================
# eco_mtu_top.tcl
# ECO margins of the top
# ============================================================================

# Last repair on the routed top, against its extracted wires
set eco_setup_margin 5
set eco_hold_margin  3
