# ============================================================================
# mtu_bank.tcl
# Layout settings of the bank partition, by stage
# ============================================================================

set sram_masters {fakeram_256x64 fakeram7_64x256 fakeram_32x46}
set block_lefs   {}
set block_libs   {slow {} typical {} fast {}}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Cells and macros over the core, and the core's height over its width. The
# plan's 52% is taken at its upper edge, 52.2%, which holds the outline within
# the die-area goal of the architecture's section 14 for the netlist of
# release 1.2.
set utilisation  0.522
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

# Rails on M1 and M2. With M1 alone, the first via of each stack from a rail
# to an M5 strap had no M2 end-cap, and broke the deck's corner spacing of
# V1 (V1.S.3) against signal vias beside it.
set rail_layers    {M1 M2}

# M5 straps at a quarter of the M6 pitch. Sign-off's drop analysis feeds an
# SRAM at the middle of its M4 supply stripes, so the drop grows with the
# distance from there to the nearest M5 strap. At 5.4 um the counter tags at
# the east edge dropped 1.65% and at 2.7 um 0.75%, against the 0.5% limit.
set m5_strap {width 0.12  spacing 0.072 pitch 1.35 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.62
set port_buffer   BUFx2_ASAP7_75t_R

# Spare cells, a group at each grid point clear of the macros
set spare_pitch 30.0
set spare_clock clk
set spare_tie   TIELOx1_ASAP7_75t_R
set spare_cells {
  INVx2_ASAP7_75t_R   INVx2_ASAP7_75t_R
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R  NOR2x1_ASAP7_75t_R
  BUFx2_ASAP7_75t_R   BUFx2_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers, the largest at the root. Skew is bounded, or the tree builder
# spends it on the data paths and the port registers drift apart.
set cts_root_buffer   BUFx16f_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size  24
set cts_cluster_span  30
set cts_max_skew      30
set cts_wire_layer    M5

# SRAM clock pins are hung on the register tree after it is built, each
# through a chain of one to three buffers, to lead the registers' mean
# arrival by about this much on placement estimates. An SRAM's clock pin
# takes 25 fF, so the last stage is strong. With a lone BUFx4 (66 ps into
# that load) the leads ranged from 41 to 73 ps, since the tree's levels near
# some SRAMs lie 40 to 50 ps apart, and the spread over the bank's registers
# reached 100 ps. The delays are first guesses, measured again each pass.
set sram_clock_buffer  BUFx4_ASAP7_75t_L
set sram_clock_lead    30
set sram_clock_delay   25
set sram_clock_reach   60
set sram_clock_passes  4
set sram_clock_options {
  {30 BUFx12f_ASAP7_75t_L}
  {50 BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  {70 BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set setup_margin      10
set hold_margin       5
set route_hold_margin 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Detailed routing stops after this many seconds, violations left
set route_time_limit 1200

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Clock root port, then the scan port indices of its chains
set scan_chains {clk {0 1 2 3}}
set scan_exclude {}
set sync_first_stage {}
