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

# Clock cells of the strip's tree whose latest register comes after
# clock_lift_cap, and earliest after clock_lift_floor, take the next faster
# threshold flavour, in up to clock_lift_rounds rounds (clock_lift.tcl).
# The insertion limit from the corner pin is 595 ps.
set clock_lift_cap    583
set clock_lift_floor  560
set clock_lift_rounds 4

# The trunk's cells, which every register of clk lies behind, take the
# next faster flavour first (clock_lift.tcl)
set clock_lift_trunk {clock_root clock_crossing clock_south clock_north clock_strip_root}

# The banks' clock pins are aimed at the strip's mean register, but no
# later than this. In flat timing of release 1.2 at the slow corner, a
# bank's latest register came 285.6 ps after its clock pin, so a pin at
# 299 ps leaves about 10 ps to the insertion limit.
set clock_pin_latest 299

# The bank branches are balanced on their pins' arrival plus this factor
# times their slew above the reference (clock_lift.tcl)
set clock_pin_slew_factor    0.2
set clock_pin_slew_reference 30.0
