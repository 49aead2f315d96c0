# ============================================================================
# eco_mtu_top.tcl
# ECO margins of the top
# ============================================================================

# Last repair on the routed top, against its extracted wires
set eco_setup_margin 5
set eco_hold_margin  3

# Ports that lost their buffer in repair. Sizing up the drivers of the nets
# over the slew limit (three rounds, 209 cells) left 56 of them failing and
# the router with 70 violations below the node SRAMs, so it is left out.
set eco_slew_rounds 0
set eco_port_buffers  1
