=====================================================
Top: detailed routing around the node SRAMs and straps
=====================================================

The top's detailed route of run top_route_latest stopped with 1,689
violations. This record takes it through two changes of the floorplan and
the power grid. Both runs use the top netlist of 56,046 cells and the bank
views of run bank_port_buffers, and route on two threads.

1 Diagnosis
===========

The violations of top_route_latest lay, by place in the strip, as the
following table gives them (the node SRAMs stand at y = 354.6 to 401.4 um,
the gap between the pairs at x = 179.4 to 185.4 um).

==============================  ==========  ==================================
place                           violations  mostly
==============================  ==========  ==================================
gap between the pairs           623         M5 end-of-line, M3, M6 shorts
above data macros 1 and 2       429         M6 shorts between signal nets
upper band                      380         M2 and M4 end-of-line keep-outs
lower band                      232         M2 and M4 end-of-line keep-outs
==============================  ==========  ==================================

The global router's congestion report put every overflowing gcell at the
two edges of the gap, on horizontal layers, with nets of the repair
stages::

    violation type: Horizontal congestion
        srcs: net:net10125 net:net10129 net:net10499 net:net17822 ...
        comment: capacity:9 usage:12 congestion:3
        bbox = (184.6800, 376.2000) - (185.2500, 376.7700) on Layer -

The gap held rows, and setup and hold repair legalised buffers into them.
Their nets can leave the gap horizontally only on M6, since the SRAMs on
both sides block M1 to M4, so they shorted on M6 above data macros 1 and 2.

2 First fix: no rows in the pair gap
====================================

The floorplan now removes the rows of the gap between the two pairs (180
row segments), as it does in the column channel. The gap keeps its
vertical tracks for wires. The global route then had no overflow, and the
detailed route left 1,157 violations after four rounds and stopped by
itself, in 7 minutes::

    [WARNING DRT-9910] 1157 violations are left after 4 rounds; this layout does not close.
    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

None was left in the gap and 14 above the SRAMs. The rest lay in the lower
band above the column channel (614, x = 150 to 180 um) and in the upper
band at the exit of the second pair's channel (417, x = 240 to 262 um),
604 of them on M2 and 332 on M4, 703 of them end-of-line keep-outs. Of the
1,133 that the report placed, 1,055 lay within 1 um of an M5 strap
(x = 0.3 + 5.4 k um). Each crossing of an M5 strap with an M1 rail of its
net carried a stack of vias from M1 to M5, with pads on M2, M3 and M4, and
the router could not move its wires away from them. Cell density at both
places was 20 to 36% in the lower band and up to 86% in the upper band.

3 Second fix: rails on M1 and M2
================================

The rails now run on M2 above the M1 rails, joined to them along their
length, and the M5 straps join the M2 rails. A stack then has no pad on
M2, only short pads on M3 and M4, and the M2 rail is continuous.

The global route then had no overflow, and the first call of the detailed
router fell to 92 violations in 28 minutes and stopped::

    [WARNING DRT-9910] 92 violations are left after 9 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count no longer falls. ... A further call goes on from these wires and may close the route.

The count fell as follows over the iterations: 32,154, 7,460, 3,759, 3,566,
656, 373, 324, 373, 295, 291, 84, 131, 117, 109, 64 and 92. Of the 92, 64
lay in the row channel at the channel crossing (x = 170 to 190 um,
y = 150 to 170 um), among the repeaters of the south banks' configuration
pins and the clock trunk, and 15 at the south edge below the column channel,
among the APB and scan pins. Three were left in the upper band.

4 Figures
=========

The following table gives the three runs. Slack and hold are those of the
global routes at the slow corner (hold at both corners), since no run was
extracted.

=============================  ================  ================  ================
figure                         top_route_latest  top_pair_gap      top_m2_rails
=============================  ================  ================  ================
cells (no taps)                86,993            77,866            78,161
global route overflow          192               0                 0
setup WNS, flow SDC            -65.7 ps          +10.1 ps          +34.3 ps
hold WNS                       +5.1 ps           +10.3 ps          +10.1 ps
insertion, slow corner         580.5 ps          --                577.6 ps
skew across banks, slow        22.3 ps           --                20.6 ps
router violations              1,689             1,157             8
router time, threads           15 min, 4         7 min, 2          46 min, 2
=============================  ================  ================  ================

5 Further calls of the router
=============================

A second call of the router on the saved wires of top_m2_rails, in a
session of its own, took them from 92 to 62 violations in 4 minutes (48 at
the lowest). The detailed route stage now calls the router again, on the
wires that it left, while the count of violations falls (at most four
calls)::

    detailed route, call 2: 92 to 62 violations

The third call took them to 8 and the fourth left 8, so the stage stopped
with the routed database saved::

    detailed route, call 3: 62 to 8 violations
    detailed route, call 4: 8 to 8 violations

All 8 are M6 spacings between a side pin and an M6 strap at the die edge,
seven on the east edge (metadata port, such as ``mdp_req_wdata[330]``
against VDD at y = 346.9 um) and one on the west edge
(``cxl_rd_req_tag[0]`` against VSS). The power grid stage moves a pin clear
of the straps by the layer's least spacing, while a strap of 0.288 um needs
the wider spacing of the layer's table. The crossing and the south edge,
where the 62 of the second call lay, are clean.

6 Open
======

The top was routed on the bank views of run bank_port_buffers. The bank's
views were written again from the bank with M2 rails (run bank_m2_rails)
after the top's run had started, so the next build routes the top again
from its floorplan. The pin mover of ``flow/pdn.tcl`` should keep a pin
from a strap by the spacing that the strap's width asks for. The
trunk-layer check fails on the routed top (record manufacturability_check).
No routed timing of the top was extracted.
