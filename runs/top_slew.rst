=====================================================
Top: slew on long nets to the south banks
=====================================================

The electrical check of the top's whole run on layout run top_eco found 89
pins over Liberty's 320 ps slew limit at the slow corner, up to 427 ps, all
on long nets to and across the strip. This record lists what was tried and
what brought it to a few pins.

1 Reports
=========

Sign-off's electrical check on top_eco::

    slew/func/SS  89 pins over; worst load_slew20005/A 0.4274 ns (at most 0.32),
                  rebuffer12783/A 0.4156 ns (at most 0.32)

The same analysis on the routed database of this run (top_grid_chains, slow
corner, extracted wires) gives 149 pins over the limit, the worst at 1,197 ps::

    rebuffer5011/A       320.00 1197.08 -877.08 (VIOLATED)
    load_slew19131/A     320.00 1179.97 -859.97 (VIOLATED)
    load_slew17392/A     320.00 1029.34 -709.34 (VIOLATED)

2 Diagnosis
===========

The worst nets run between a buffer in the strip's lower band and one in
the row channel below u_bank_1, about 155 um apart across the north-east
bank. Over a bank M7 is the top's only layer, and the router took these nets
the long way: net5015 (rebuffer5015 at 248, 312 um to rebuffer5011 at 271,
158 um) has 184 um of M5, which runs only in the column channel, 72 um of M2
and 40 um of M7. The small buffers in the row channel then see slews of 1 to
1.2 ns. Placement estimates put such nets at 99 to 190 ps and global-route
estimates at 166 to 276 ps, against 370 to 424 ps after routing on top_eco,
so no repair before routing sees them.

The global routes of these nets are straight: net16587 has 151 um of M7
guides and net16800 152 um, against a pin span of about 160 um. Over the
middle of the north-east bank about 50 M7 wires cross every 10 um, against
about 110 free tracks, and the bank's abstract has no M7 obstruction. The
detailed router left the guides during its repair passes: net16800 went
west along the row channel, up the column channel on M7 and back east along
the strip at y = 385 um, 450 um of wire in all, which a BUFx10 drives to
766 ps at its load. The detours are thus the router's, not a lack of tracks.

3 Attempts
==========

The following table lists the attempts. Each was judged at global route or
at the ECO, on top runs that also carried the new floorplan, spare cells and
clock chains.

==  ==================================================  ==========================================
#   change                                              result
==  ==================================================  ==========================================
1   wire estimates from the kit's extraction rules,     repair put 11,648 buffers in at placement;
    placement repair with 20% slew margin and at most   global route -186 ps, overflow 547
    60 um of wire between repeaters
1b  as 1, without the length limit                      global route +13.8 ps, no overflow, but the
                                                        detailed route stalled at 6,000 to 10,000
                                                        violations (M7 shorts over the north banks)
1c  as 1, at most 160 or 175 um of wire                 global route -115 ps (plain estimates) and
                                                        -11.9 ps (rule estimates), 27,000 to 30,600
                                                        buffers
2   slew and capacitance repair on the extracted        595 pins found, 2,411 to 2,493 buffers in
    wires in the ECO stage (margins 10% and 0%)         1,650 to 1,860 nets; the ECO's detailed route
                                                        ended with 43 and over 100 violations
3   the layout tool's own repair on routed wires, in    143 pins to 121, route clean, setup +44 ps;
    a trial session on the routed top                   not taken into the flow
4   in the ECO, nets over the limit whose wires run     142 nets routed again: 149 pins to 5
    more than 1.5 times their pins' box are routed      (worst 381 ps), route clean; one round of
    again among the settled wires                       touch-up: 3 pins (worst 332 ps)
5   as 4, detours looked for among nets over 240 ps     did not converge (section 4)
6   touch-up rounds judged on sign-off's extractor,     sign-off: 7 pins (worst 384 ps) to none,
    nets still over the limit held to M4 to M7          setup +37.2 to +8.5 ps (section 4)
==  ==================================================  ==========================================

Attempt 4 was run on the routed database of top_grid_chains. It is in the
flow: the ECO routes such nets again, then in touch-up rounds on the new
extraction routes the detoured ones again and sizes up the drivers of the
others. Attempt 6 is in the flow too. The slew figures above are the flow's own extraction at the
slow corner.

4 Results
=========

Layout run top_slew_reroute lays the top out again on the bank of
bank_sram_chains with this ECO. The ECO's first repair added 736 buffers
and 852 hold buffers, and 139 detoured nets over the limit were routed
again with the nets that the repair touched (the route closed on its fourth
call, 50 to 0 violations). The touch-up rounds then found the following.

=====  ==============  =================  ===============================
round  setup at start  nets over limit    action
=====  ==============  =================  ===============================
1      -53.2 ps        11                 8 routed again, 3 drivers sized
                                          up, setup repaired by sizes
                                          and threshold swaps
2      met             5                  5 routed again
3      met             2                  2 routed again
=====  ==============  =================  ===============================

The first round's setup miss came from a chain of seven buffers that the
first repair had added from a node SRAM's read data, which came out 54 ps
slower once routed than the repair had estimated. A full repair in that
round moved 2,228 cells, and the route then kept 46 shorts on M6, so the
round only swaps cells of the same footprint. The routed top then has no
pin over the slew limit in the flow's extraction at the slow corner, and
setup +14.3 ps and hold +11.7 ps under the flow's constraints. The whole
run's electrical check is given in the README.

Sign-off's own extraction, run on this database with ``--only
parasitics,electrical``, still finds 7 pins over the limit at the slow
corner (worst 384 ps, rebuffer12115/A) and 2 at the typical and fast
corners, on two nets from the row channel across the north-east bank. The
flow's extraction gives the worst of them 309 ps, so sign-off's reads 25 to
33% more slew on these nets.

A fifth attempt looked for detours among the nets over 240 ps instead of
320 ps. The ECO then routed 334 nets again instead of 139, and the touch-up
rounds found 26, 13 and 16 nets over the limit in the flow's extraction,
with 88, 67 and 89 detoured nets near it, so it did not converge and was
left out.

Sixth attempt: sign-off's extraction in the touch-up
----------------------------------------------------

The two nets were then compared in both extractions of the same routed
database. The cut resistances are the same in both (17.2 ohm on V1, from the
kit's wire model), and so are each net's totals: net16135 (load_slew16135 to
rebuffer12115, 155 um of M7 across the bank and 40 um of steps on M2 and M3
in the strip) has 4.7 kohm and 61 fF in either file. The layout tool's
extraction splits the wire into 110 pieces of about 50 ohm, while sign-off's
extractor keeps the straight M7 run over the bank as one resistor of
1.9 kohm with the run's capacitance at its far end. The Elmore delay to the
load is 115 ps in the first and 147 ps in the second, and the timer reads
310 and 384 ps of slew. Read into the layout tool, sign-off's SPEF gives
exactly sign-off's 384 ps, so the difference lies wholly in the extraction.

The ECO's touch-up rounds now write the routed top as DEF after each route,
extract it with the open extractor, with the cut resistances of the kit's
wire model, and judge slew, setup and hold on that. A detour over the limit
is routed again once. A net still over the limit after that, or one without
a detour, is held to M4 to M7 and routed again, and its driver is sized up.
There are now up to five rounds. The final stage's timing reads the same
parasitics.

=====  ==============  =================  ===============================
round  setup at start  nets over limit    action
=====  ==============  =================  ===============================
1      -30.8 ps        15                 7 detours routed again, 8 nets
                                          held to M4 to M7, 8 drivers
                                          sized up
2      met             4                  4 routed again
3      met             1                  1 routed again
4      met             1                  1 routed again
5      met             1                  1 routed again
=====  ==============  =================  ===============================

With three rounds one pin was left at 322 ps (rebuffer33332/A). With five,
the open extraction finds no pin over the limit, and sign-off's electrical
check on this database (``--only slack,electrical``) passes at every corner
and mode. Setup is +8.5 ps and hold +7.0 ps there, against +37.2 and +6.9 ps
on top_slew_reroute: the first round's setup miss is repaired by
same-footprint swaps alone, which leave less slack than before.

=========================  =====================  =====================
figure (sign-off)          top_slew_reroute       top_open_extraction
=========================  =====================  =====================
pins over 320 ps, slow     7 (worst 384 ps)       0
pins over, typical, fast   2                      0
setup slack                +37.2 ps               +8.5 ps
hold slack                 +6.9 ps                +7.0 ps
placed cells               88,889                 88,889
=========================  =====================  =====================

The layout run of this attempt is top_open_extraction: the ECO and final
stages on the detailed route of top_slew_reroute, which the flow gives byte
for byte again.

5 Unchecked
===========

Only nets over the slew limit are looked at for detours. A detoured net
within the limit is left as routed, even on a failing setup path. The
touch-up stops after five rounds whatever it finds, and the last round's
route is not judged in the flow, only by the final stage's reports and by
sign-off.
