=====================================================
Top: power grid for the static IR drop
=====================================================

The ir check of the top's whole run on layout run top_eco failed at its node
tag SRAMs::

    drop/VDD  2.426 % (at most 1.5), 17 mV at u_tree.u_node_cache.g_tag[1].u_tag.u_macro
    drop/VSS  2.8819 % (at most 1.5), 20.2 mV at u_tree.u_node_cache.g_tag[1].u_tag.u_macro

The banks' supply pins dropped 13.8 to 17.0 mV, against the top's 10.5 mV.

1 Diagnosis
===========

The check feeds each macro's current into the middle of every one of its
supply stripes. The tag SRAMs' M4 stripes met the top's M5 straps only every
5.4 um, and a tag, 6 um tall, meets a single M6 strap of VDD at one edge, so
its current ran up to 5.6 um along M5. A bank's 91.7 mA left its M6 straps
through M7 straps 0.16 um wide, every 10.24 um on a net, and reached M8 straps
every 20 um. The derivation from the currents is in the specification
(section 11.1).

2 Attempts
==========

The drop was estimated on the placed top with the same analysis that
sign-off runs, calibrated on top_eco to within about 1 mV of sign-off at
every point. The following table lists the grids that were tried, all with
M5 straps over the node SRAMs (1.35 um over data, 0.675 um over tags) and M8
straps every 5.2 um.

=====================================  ============  =================================
M7 straps, pitch per net               worst drop    routing
=====================================  ============  =================================
2.56 um everywhere                     8.5 mV        detailed route stalled at 5,000
                                                     to 9,000 violations, M7 shorts
                                                     over the north banks
5.12 um everywhere                     11.4 mV       routed clean; 187 slew pins up to
                                                     1.0 ns on nets that detoured round
                                                     the north banks
5.12 um, tags raised by 0.288 um       8.3 mV        not routed
2.56 um outside the banks, 10.24 um    8.5 mV        routed clean (top_grid_chains)
over them
=====================================  ============  =================================

Over a bank M7 is the only layer that the top's wires have, and about 1,630
nets cross the north banks. Each bank column therefore has its own grid with
M7 straps at the former pitch, on the same gaps as the core's.

3 Result
========

The following table compares the whole runs of top_eco and top_grid_chains.

===================  ======================  ======================
figure               top_eco                 top_grid_chains
===================  ======================  ======================
drop, VDD            2.43 % (17.0 mV)        1.21 % (8.46 mV)
drop, VSS            2.88 % (20.2 mV)        0.89 % (6.25 mV)
worst point          tag SRAM g_tag[1]       tag SRAM g_tag[0]
data SRAMs           9.1 / 9.0 mV            2.00 / 2.52 mV
strip logic          8.6 / 9.7 mV            2.22 / 2.28 mV
ir check             FAIL                    PASS
===================  ======================  ======================

With the bank's own 2.92 mV, the die's sum is 11.4 mV (1.63%) against 2%.

4 Not checked
=============

The check reports the banks' supply pins as ideal, so the drop at them
(7.8 / 6.7 mV in the estimate) is not a sign-off figure. Current density in
the straps and vias was not checked, and the kit gives no limit for it. The
M7 straps stand in the gaps between reserved tracks; a chip bus wire on a
reserved track would keep the deck's spacing to them, as before.
