=====================================================
Top: insertion from the corner pin
=====================================================

The Gittern-MTU requirements set the clock's insertion delay at no more
than 595 ps from the corner pin. Flat timing of both levels (``make
flat-timing``, slow corner) on layout runs bank_release_1_2 and
top_release_1_2 gave 613.4 ps, set by the top's own registers, and the
latest bank register at 597.1 ps. This record holds the diagnosis, the
trials and layout run top_clock_lift, which meets the limit.

1 Diagnosis
===========

The top's registers were read by their clock branch in a flat session of
both levels on the release 1.2 databases (slow corner, the final
parasitics of both levels, the functional SDC with propagated clocks).

=============================================  ========  ==========  ========
registers of clk at the top                    count     mean        latest
=============================================  ========  ==========  ========
behind no clock gate                           7,918     575.4 ps    609.4 ps
behind a clock gate                            5,952     597.6 ps    613.4 ps
=============================================  ========  ==========  ========

The late registers were the 45 gated branches of the tree unit (the
walker's counter and MAC gates, the write-back buffers' halves and work
line, the verify request, the metadata response and the fill data),
596 to 613 ps, and about 20 ungated leaves in the strip's east half,
600 to 609 ps; the request queues' and response merge's gated branches came
at 570 to 576 ps. Below the strip's root the latest register had eight
stages: five tree buffers (the first fed over a route of about 190 um round
the node SRAMs, 42.5 ps of wire), the gate (an ICGx1 of the RVT flavour,
33.5 ps), and two buffers of the gated branch (36 and 38 ps). The tree
stage balances these branches on placement estimates, on which they were
not late.

2 Trials
========

All trials run the ECO stage again on the detailed route of
top_release_1_2, then the trunk route and final stages, and read the
result at the ECO stage's own report (top registers only) or in flat
timing.

=====================================================  =====================================================
trial                                                  result
=====================================================  =====================================================
late branches hung on their driver's input net,        the nets that took the branches were overloaded:
three rounds, no bound                                 latest register 928.6 ps at the ECO's third round;
                                                       stopped
the same, one round, one load more a net at most,      726.7 ps at the ECO: a buffer hung on a clock gate's
a driver with one load taken out                       output made the gate 120 ps slow
the same, no load behind a clock gate                  631.0 ps at the ECO: every added load slowed a
                                                       shared net (one from 431 to 447 ps), and a moved pin
                                                       has no wire until routed, so the ECO could not see it
clock cells of the late branches given the next        583.2 ps at the ECO (564 cells in two rounds, setup
faster threshold flavour of the same cell              +16.5 / hold +10.1 ps); flat 592.0 ps, but the spread
                                                       over the banks' registers was 104.2 ps against 100
the same, with the bank chains balanced on their       flat 593.6 ps, spread 95.9 ps: taken as layout run
pins' edge and held to 299 ps                          top_clock_lift
=====================================================  =====================================================

The threshold flavours of a cell differ only in their implant layer (their
abstracts have the same pins and obstructions), so the change moves no
pin, cell or wire, and the arrivals the ECO reads stay exact. A cell is
changed only while every register behind it comes after 560 ps and its
latest after 583 ps, so a branch that also reaches early registers keeps
its flavour.

In the fourth trial the bank chains, aimed at 299 ps, were a BUFx5 and a
BUFx4 for the south banks and one BUFx12f for the north ones. The pins met
within 3 ps, but the south pins' slew was 63.7 ps against 26.8 ps, and the
south banks' registers came 267.7 ps behind their pins against 260.3 ps.
The ECO now balances each branch on its pins' arrival plus 0.2 times their
slew above 30 ps, the slope of those two points.

3 Layout run top_clock_lift
===========================

The ECO of the top (``flow/clock_lift.tcl``, settings in
``flow/eco_mtu_top.tcl``) reads the routed wires by the open extractor,
gives 564 clock cells the faster flavour, and sizes the bank chains to
BUFx8 and BUFx5 (south, 293.3 ps, 52.7 ps slew) and BUFx12f (north,
298.3 ps, 26.8 ps slew) on a figure of 297.9 ps. The strip's mean arrival
less the bank's latency would have aimed them at 306.6 ps; the bound of
299 ps holds them earlier, since a bank's latest register came 285.6 ps
after its pin in flat timing of release 1.2.

Flat timing of both levels on the final databases, with the bank of
bank_release_1_2:

=================================  ================  ===============  ========
figure (slow corner unless named)  top_release_1_2   top_clock_lift   limit
=================================  ================  ===============  ========
insertion, latest register         613.4 ps          593.6 ps         595 ps
the top's registers, mean / last   585.3 / 613.4     573.1 / 593.6
the banks' registers, latest       597.1 ps          583.3 ps
bank clock pins                    304.6 to 311.5    293.6 to 300.2
spread over the banks' registers   96.6 ps           95.9 ps          100 ps
banks' register means, spread      2.6 ps            1.9 ps
setup                              +7.1 ps           +6.0 ps          0
hold, fast corner                  +6.0 ps           +1.0 ps          0
=================================  ================  ===============  ========

The layout figures at the final stage (flow SDC, flow extraction): setup
+6.0 ps, hold +10.4 ps, 85,019 cells, 29,562 buffers, SLVT share 8.4 %
(7.7 % before). The ECO stage read the top's latest register at 584.5 ps;
the trunk route stage, which routes 127 nets round the trunk's steps
again, brought it to 593.6 ps. The own checks on the top's final database
(floorplan, cells, handover, scan shift with 20 chains, flat timing in
both modes and three corners) pass; the scan shift bench needed a mend for
the faster clock gates' internal pin. Run again from the committed sources
on the same detailed route, the ECO stage wrote a byte-identical database.
The trunk route stage peaks at about 20 GB here; once, while two sign-off
runs built their benches, the machine stopped it for memory, and run alone
it passed.

4 Slew after the trunk route
============================

The whole sign-off run of the top on this database (``signoff run`` with
``--record``, at commit f0b4110) failed electrical alone among the checks
that had ended: one net, from an AO32x1 (_092379_) to a repair buffer
(rebuffer39850), had 364.6 ps of slew at the slow corner against 320 ps in
both modes. The ECO had left it within the limit; the trunk route stage,
which routes again the nets that cross its obstructions, had sent it round
a north bank's corner to y = 399 um. The trunk route stage of the top now
reads slew on the open extractor's parasitics after its route and sizes up
the driver of each net over the limit, then legalises and routes the nets
of the changed and moved cells again, in up to two rounds. On this top it
made the driver an AO32x2 and routed 5 nets again, and the second round
found no net over the limit. The final stage's figures and flat timing's
clock figures are unchanged (setup +6.0 ps, hold +10.4 ps, 85,019 cells,
insertion 593.6 ps).

5 Not checked
=============

The insertion meets its limit by 1.4 ps, and flat hold at the fast corner
by 1.0 ps. The ECO does not see the trunk route stage's 9 ps; a lower cap
or a second pass after that stage was not tried. The slope of 0.2 comes
from two points of one trial. The fast corner's insertion and the bank
chains' balance there were not judged beyond flat timing's hold.

The top was later laid out again on the bank's smaller outline (layout run
top_outline, record bank_outline), where the ECO also lifts the trunk's
cells and can shorten the bank chains.
