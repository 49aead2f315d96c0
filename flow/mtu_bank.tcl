# ============================================================================
# mtu_bank.tcl
# Layout settings of the bank partition, by stage
# ============================================================================

set sram_masters {fakeram_256x64 fakeram7_64x256 fakeram_32x46}
set block_views  {}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Cells and macros over the core, and the core's height over its width
set utilisation  0.52
set aspect_ratio [expr {150.0 / 160.0}]

# Die margin {bottom top left right}. The north strip keeps the M5 straps,
# which end at the core, clear of the pins on the die's north edge, and the
# south row keeps the lowest M1 rail inside the die.
set core_margin  {0.27 0.54 0 0}

# Macro halos: the pin side keeps room for pin access and hold buffers
set halo_pin_side 4.0
set halo_other    1.0
set macro_gap     1.08

# Pins on the north edge, west to east; clk and rst_n at the inner (east) end
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set pin_groups    {req_ rsp_ fill_ wb_ miss_ cfg_ scan_}
set pin_inner     {rst_n clk}
set pin_edge_keep 2.0

set signal_layers M2-M6
set clock_layers  M5-M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pdn_pin_layers {M6}
set m5_strap {width 0.12  spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.62

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Clock root port, then the scan port indices of its chains
set scan_chains {clk {0 1 2 3}}
set scan_exclude {}
set sync_first_stage {}
