# ============================================================================
# mtu_top.tcl
# Layout settings of the top level, by stage
# ============================================================================

set sram_masters {fakeram7_64x256 fakeram7_64x28}
set bank_master  mtu_bank
set block_views  [list \
  $::env(BUILD_DIR)/mtu_bank/layout/mtu_bank.lef \
  $::env(BUILD_DIR)/mtu_bank/layout/mtu_bank.lib]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Banks in a 2x2 array with plain channels, the east column mirrored
set channel 12.0
set bank_places {
  u_bank_0 {0 1 R0}
  u_bank_1 {1 1 MY}
  u_bank_2 {0 0 R0}
  u_bank_3 {1 0 MY}
}

# North strip: a row of node SRAMs with a logic band below and above it
set strip_band    21.6
set aspect_limit  1.3

# Die margin {bottom top left right}, as in the bank
set core_margin   {0.27 0.54 0 0}

# Node SRAMs: two facing pairs, one pair a way, west of the port logic
set node_start    0.33
set pair_channel  14.0
set pair_space    6.0

set halo_pin_side 4.0
set halo_other    1.0
set macro_gap     1.08

# Pins by edge. Fractions of the die width give the stretches on the north
# and south edges, west and east pins stay within the strip.
set pin_layer_vertical   {M5 M7}
set pin_layer_horizontal {M4 M6}
set pin_sides {
  cxl_rd_req_ left
  cxl_wr_req_ left
  cxl_rd_rsp_ {top 0.08 0.20}
  cxl_wr_rsp_ {top 0.20 0.32}
  vfy_        {top 0.32 0.78}
  mdp_        right
  apb_        channel
  scan_       channel
}
set pin_corner  {clk rst_n}

set signal_layers M2-M7
set clock_layers  M6-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set pdn_pin_layers {M9}
set m5_strap {width 0.12  spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# M7 straps stand halfway between two reserved tracks, at the widest that
# keeps spacing to both (0.256 - 2 x 0.048), VSS half a pitch after VDD.
set m7_strap_width 0.16
set m7_strap_pitch 10.24
set m8_strap {width 1.6 spacing 8.4 pitch 20.0 offset 5.0}
set m9_strap {width 1.6 spacing 8.4 pitch 20.0 offset 5.0}

# Via cut pitches for the deck's spacing rules above M6
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.60

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0-15 run through the banks in the RTL
set scan_chains {clk {16 17 18} apb_pclk {19}}
set scan_exclude {*u_bank_reset*}
set sync_first_stage {*stage_1*}
