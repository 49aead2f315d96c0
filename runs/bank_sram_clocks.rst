=====================================================
Bank: SRAM clock pins on the register tree
=====================================================

The bank's clock tree is built with the ten SRAM clock pins taken off the
clock net, so that the tree builder does not give the SRAMs a tree of their
own, clocked well before the registers. After the tree the pins are put back
on the register tree, to be clocked a few tens of picoseconds before the
registers' mean arrival. Their inputs then need few hold buffers. The tree
itself (BUFx16f root, BUFx4 to BUFx12f, 24 sinks a leaf, skew limit 30 ps)
came out at 239 to 254 ps from the clock pin to the registers at the slow
corner, with 10 to 15 ps of skew by the tree builder's own count and about
55 ps by the timer, derates included.

1 Runs
======

The first version hung each SRAM pin directly on the tree buffer within
40 um whose output arrival was nearest to the mean arrival less 40 ps. The
SRAM pin, 25 fF, then loaded a leaf buffer of registers, and its wire from
the buffer was not counted. The leads came out between -82 and +158 ps::

    u_counter_cache.g_pair[1].g_half[0].u_sram.u_macro   lead  157.5 ps  on clkbuf_1_0__f_clk
    u_counter_cache.g_tag[1].u_sram.u_macro              lead  -81.6 ps  on clkbuf_leaf_54_clk

The second version gives each SRAM a BUFx4 of its own beside its clock pin,
fed from the tree net whose arrival plus the buffer comes nearest to the
aim, and chooses twice, the second time with the buffer delay that the first
choice measured. The tag SRAMs, which stand between the data SRAMs at the
core edge, still came out 35 to 42 ps late, and one of them was fed from the
output of a clock gate::

    u_counter_cache.g_tag[3].u_sram.u_macro              lead  -34.8 ps  from clknet_0__07549_

A tree net behind a clock gate would gate the SRAM's clock, which the RTL
does not. The choice is now kept to the tree nets that trace back through
buffers alone to the net that the SRAM was on before the tree, and the
reach is 60 um, which brings the upper levels of the tree within reach of
the tag SRAMs.

2 Result
========

The following table gives the leads of the last run, before the registers'
mean arrival of 268.1 ps at the slow corner (placement estimates).

==============================================  ========  ====================
SRAM                                            lead      fed from
==============================================  ========  ====================
u_counter_cache.g_pair[0].g_half[0]             66.5 ps   clknet_leaf_5_clk
u_counter_cache.g_pair[0].g_half[1]             72.4 ps   clknet_1_0__f_clk
u_counter_cache.g_pair[1].g_half[0]             53.3 ps   clknet_leaf_1_clk
u_counter_cache.g_pair[1].g_half[1]             45.9 ps   clknet_2_1_0_clk
u_counter_cache.g_tag[0]                        47.7 ps   clknet_leaf_0_clk
u_counter_cache.g_tag[1]                        72.0 ps   clknet_1_0__f_clk
u_counter_cache.g_tag[2]                        50.9 ps   clknet_leaf_1_clk
u_counter_cache.g_tag[3]                        50.6 ps   clknet_leaf_1_clk
u_key_cache.g_way[0]                            36.2 ps   clknet_2_1_0_clk
u_key_cache.g_way[1]                            37.8 ps   clknet_2_1_0_clk
==============================================  ========  ====================

The aim was 40 ps. The second choice overshoots by up to 32 ps where the
nets within reach are far apart in arrival. The leads were not measured on
the routed bank, and the hold buffers on SRAM inputs were not counted apart
from those on registers.
