=====================================================
Top: incremental global route, clean route and ECO
=====================================================

These runs take the top from its floorplan to GDS on the bank with two miss
buffers (record bank_miss_buffers_2). The earlier top runs stopped at
detailed routing (record top_route_straps) and were made from an older top
netlist (56,046 cells), before the tree fixes of the second review. This
netlist has 55,210 cells and 13,846 registers.

1 Detours after the repair at global route
==========================================

The first run lost its timing at the global-route stage: setup was +2.4 ps
after placement repair, and -369.9 ps on the final global routes, with
10,325 cells added by the stage (repair buffers and 3,523 hold buffers)::

    [INFO GRT-9038] Overflow of the first routes: 95870 tracks on 38048 gcell edges
    [WARNING GRT-9012] 19% of the die asks for more than detailed routing can fill, up to 152% near (228.0, 161.9) um

The stage routed every net again from scratch after the repair, and the
new buffers in the strip's bands pushed the wide write-back buses onto
detours (a net of 99.6 fF from the south-west bank to the strip, 783 ps of
wire). The repair now runs inside an incremental session of the global
router (``-start_incremental`` and ``-end_incremental``), which routes only
the nets that it changed. On the same placement the stage then ended at
-20.8 ps with no overflow.

2 ECO on the routed database
============================

Detailed routing closed with no violation in every run (7 to 9 minutes on
six to eight threads), but the extracted slack moved from run to run with
the bank views: +11.8 ps on the first bank, then -81.8 ps and -99.5 ps
with hold at -17.8 and -30.1 ps on the banks with denser M5 straps. The
failing paths ran from the south-west bank's write-back data pins
(``u_bank_2/wb_data[158]``, 390 ps after its clock pin) to the write-back
buffers in the strip, and from the write-back state into the node-cache
SRAMs.

A new stage, ``eco`` (``flow/eco.tcl``), repairs setup and hold on the
routed database against the extracted parasitics of detailed routing, in an
incremental session of the global router, opens the wires of every net
whose pins changed or whose cells moved, and routes them again. The bank
runs it too, with no margin (record bank_miss_buffers_2).

=============================  ================  ================  ================
figure                         first route       detailed route    after the ECO
=============================  ================  ================  ================
bank views                     5.4 um M5 straps  1.35 um straps    1.35 um straps
cells (no taps or filler)      85,310            84,925            85,256
setup WNS, flow extraction     +11.8 ps          -99.5 ps          +8.9 ps
setup TNS                      0                 -290.6 ps         0
hold WNS, slow and fast        -5.4 ps           -30.1 ps          +11.7 ps
router violations              0                 0                 0
=============================  ================  ================  ================

The ECO added 331 hold buffers and resized 14 cells, moved or added 338
cells and routed 373 nets again, in 3.2 minutes on eight threads.
