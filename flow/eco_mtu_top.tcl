# ============================================================================
# eco_mtu_top.tcl
# ECO margins of the top
# ============================================================================

# Last repair on the routed top, against its extracted wires
set eco_setup_margin 5
set eco_hold_margin  3

# Flat timing launches the inputs from the mean over the banks' registers as
# well, which arrives up to about 15 ps before the top's own mean at the
# fast corner (flat hold -7.7 ps at the metadata and verify inputs)
set eco_input_hold_margin 20
set eco_input_hold_clock  clk
set eco_input_hold_ports  {cxl_* vfy_* mdp_*}

# Ports that lost their buffer in repair. Sizing up the drivers of the nets
# over the slew limit (three rounds, 209 cells) left 56 of them failing and
# the router with 70 violations below the node SRAMs, so it is left out.
set eco_slew_rounds 0
set eco_port_buffers  1

# Slew and capacitance repair on the extracted wires. On the routed top it
# buffered about 1,850 nets, and the ECO's detailed route then ended with
# 43 to 100 violations, so it is left out.
set eco_design_repair 0
set eco_slew_margin   0

# Nets over the slew limit whose wires run more than this many times the
# length of their pins' box are routed again. After the first route, up to
# this many rounds route such nets again and size up the drivers of the
# other nets still over the limit.
set eco_detour_ratio   1.5
set eco_touchup_rounds 5

# Touch-up rounds judge slew on the open extractor's parasitics, and nets
# still over the limit without a detour are held to M4 to M7 and routed again
set eco_open_extraction 1
set eco_slew_layers     M4-M7
