# ============================================================================
# mtu_top.tcl
# Layout settings of the top level, by stage
# ============================================================================

set sram_masters {fakeram7_64x256 fakeram7_64x28}
set bank_master  mtu_bank
set bank_views   $::env(BUILD_DIR)/mtu_bank/layout
set block_lefs   [list $bank_views/mtu_bank.lef]
set block_libs   [dict create \
  slow    [list $bank_views/mtu_bank_slow.lib] \
  typical [list $bank_views/mtu_bank_typical.lib] \
  fast    [list $bank_views/mtu_bank_fast.lib]]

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

# North strip: a row of node SRAMs with a logic band below and above it.
# The lower band carries the fill, write-back and metadata buses along the
# strip, so it is the wider one.
set strip_band_below 36.0
set strip_band_above 22.0
set aspect_limit     1.3

# Die margin {bottom top left right}, as in the bank
set core_margin   {0.27 0.54 0 0}

# Node SRAMs: two facing pairs, one pair a way, west of the port logic.
# The pins of both macros of a pair leave their channel on the vertical
# layers, and may take this share of their tracks.
set node_start    0.25
set channel_share 0.6
set pair_space    6.0

set halo_pin_side 4.0
set pin_lane      2.0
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

# Rails on M1 and M2. With M1 alone, each crossing of an M5 strap and a
# rail took a stack of vias with pads on M2 to M4, and over 90% of the
# detailed routing violations left in the strip lay within 1 um of one.
set rail_layers    {M1 M2}

set m5_strap {width 0.12  spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# Node SRAMs carry M5 straps of their own, over the macros alone, so that
# the strip's logic keeps the core grid's M5 tracks. A tag macro is 6 um
# tall and may meet a single M6 strap of a net, so its straps stand twice
# as close as over the data macros.
set sram_m5_straps {
  fakeram7_64x256 {width 0.12 spacing 0.072 pitch 1.35  offset 0.3}
  fakeram7_64x28  {width 0.12 spacing 0.072 pitch 0.675 offset 0.3}
}

# M7 straps stand halfway between two reserved tracks, at the widest that
# keeps spacing to both (0.256 - 2 x 0.048), VDD and VSS in turn: in every
# fifth gap outside the banks, in every twentieth over them (pdn_mtu_top.tcl).
set m7_strap_width 0.16
set m7_strap_pitch 2.56
set m7_bank_pitch  10.24

# A bank's tag SRAMs and data pairs stand along both of its side edges and
# draw about four times its mean current density there. Within the band
# from either edge the M7 straps stand in every fourth gap, five times as
# close as over the rest of the bank. The south banks take that pitch over
# their key cache SRAMs too (a span in the bank's own frame), since their
# lowest M6 strap lies on the die's edge, under an M8 strap of VSS. Next to
# each bank edge a strap of each net stands two gaps apart, since pdngen
# drops a strap one gap from one of the other net. Clock and reset enter
# the south-west corner on M7 within the wider clearance from the die's
# west edge.
set m7_edge_pitch  2.048
set m7_edge_band   10.24
set m7_dense_spans {u_bank_2 {56.0 104.0} u_bank_3 {56.0 104.0}}
set m7_west_clear  1.28
set m7_edge_clear  0.5

# M8 straps keep the deck's 1 um spacing for wide metal. A bank's two
# lowest M6 straps (VSS and VDD, 0.38 um apart) carry its key cache SRAMs'
# current. The offset keeps both clear of M8: the north banks' pair lies in
# the gap between two M8 straps, the south banks' below the lowest one.
# Under an M8 strap, the pair's other net dropped 2.2 % at the north banks.
set m8_strap {width 1.6 spacing 1.0 pitch 5.2 offset 2.265}
set m9_strap {width 1.6 spacing 8.4 pitch 20.0 offset 5.0}

# Via cut pitches for the deck's spacing rules above M6
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.60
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
# The trunk of clk is built by hand on M6 and M7 (cts_mtu_top.tcl), with
# double width and spacing. The strip's tree and that of the APB clock
# come from the tree builder, with the bank's settings.
set trunk_buffer      BUFx24_ASAP7_75t_L
set trunk_layers      M6:M7
set trunk_rule        {*2 *2}

# Bank branches of the trunk and their pins. Chains that bring the pins to
# the strip's registers are built of the middle one of these buffers, at
# most so many stages a branch, and sized among all of them by the ECO.
# BUFx4 is the smallest, for the slew at the bank pins.
set clock_pin_branches {south {u_bank_2 u_bank_3} north {u_bank_0 u_bank_1}}
set clock_pin_buffers {
  BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L   BUFx4_ASAP7_75t_L
}
set clock_pin_chain_size 2
set clock_pin_tolerance  5.0
set clock_pin_stages     4

set cts_root_buffer   BUFx16f_ASAP7_75t_L
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size  24
set cts_cluster_span  30
set cts_max_skew      30
set cts_wire_layer    M6

set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_lead   40
set sram_clock_delay  25
set sram_clock_reach  60

# ----------------------------------------------------------------------------
# Timing repair and routing
# ----------------------------------------------------------------------------
set setup_margin      10
set hold_margin       5
set route_hold_margin 10

# Detailed routing stops after this many seconds, violations left
set route_time_limit 1800

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0-15 run through the banks in the RTL
set scan_chains {clk {16 17 18} apb_pclk {19}}
set scan_exclude {*u_bank_reset*}
set sync_first_stage {*stage_1*}
