# ============================================================================
# eco_mtu_bank.tcl
# ECO margins of the bank
# ============================================================================

# The routed bank meets setup and hold with room, so its ECO changes nothing
set eco_setup_margin 0
set eco_hold_margin  0

# Its slews and port buffers pass sign-off without the ECO
set eco_slew_rounds 0
set eco_port_buffers  0
set eco_design_repair 0
set eco_slew_margin   0
