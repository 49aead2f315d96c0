=====================================================
Top: strip too low for its buses
=====================================================

The first placement of the top on the official netlists (50,113 cells of
its own, the bank at 22,911) overflowed on 8,120 gcell edges after detailed
placement, and 23% of the die asked for more tracks than detailed routing
can fill. Nearly all of the overflow was horizontal, inside the strip.

1 Diagnosis
===========

The congestion report put the overflow in a vertical stripe at x = 200 to
220 um that ran through the whole height of the strip, across the second
pair of node SRAMs and the logic bands above and below them. A count of the
nets whose pins lie on both sides of x = 210 um in the strip gave 2,853.
The largest groups that could be named by their driver or first load were
the node cache (671 nets), the pins of u_bank_1 (145) and the write-back
buffers (75). The
SRAM row blocks M2 and M4 over 47 um of the strip's 90 um, so that only M6
crosses it, and the two bands of 21.6 um with the M6 over the SRAMs come to
about 2,500 horizontal tracks at 70% use.

A first change widened the channel between the SRAMs of a pair from 14 um
to the width at which the 1,040 pins of the pair take 60% of the vertical
tracks of M3, M5 and M7 (28.8 um), and split the bands 30 and 13.5 um. On
the earlier netlist it left 2,604 overflowing edges in the same stripe, so
the channel itself was not the limit. The strip lacked horizontal tracks.

2 Fix
=====

The strip is now 105.0 um high, with a lower band of 36 um, which carries
the fill, write-back and metadata buses to the bank pins, and an upper band
of 22 um under the response and verify pins. The die grows from 319.9 x
394.2 um to 319.9 x 409.1 um, an aspect of 1.28 against the limit of 1.3.
The node SRAMs start at a quarter of the core width, so that the wider
pair channels leave the port logic its room at the east end.

The same run also put rows back into the column channel beside the south
banks, under a soft blockage like that of the row channel, for repeaters of
the scan and APB nets that run down it to their pins on the south edge.
The worst scan output path improved from -332 ps to -243 ps. These rows
were taken out again later: after the clock tree, timing repair legalised
935 buffers into them, mostly for the south banks' pins at the crossing,
and global routing then overflowed on 877 edges around the crossing
(record top_clock_trunk). After the tree the scan paths met without them.

The following table gives the figures of both runs after detailed
placement, on the same netlists. Functional slack holds scan_en and
scan_mode at 0, as the functional constraints do.

==========================  ======================  ======================
figure                      strip 90.2 um           strip 105.0 um
==========================  ======================  ======================
overflow (gcell edges)      8,120                   0
die above 100% of tracks    23.0%                   11.3%
tightest gcell              330%                    126%
WNS, flow SDC               -523 ps                 -490 ps
TNS, flow SDC               -1,405 ns               -1,627 ns
WNS, functional             -335 ps                 -373 ps
TNS, functional             -59.7 ns                -43.7 ns
worst scan output           -332 ps                 -243 ps
==========================  ======================  ======================

3 Open
======

Slack under the flow SDC is set by scan_en, which the flow constraints time
at the core period against the APB clock (625 ps for about 500 um from the
south edge to the strip and the banks). In the functional mode scan_en is
held at 0, and in shift the period is 10 ns. Scan outputs from the banks
miss for the same kind of reason: bank and top each take half of the core
period for them. The functional paths that fail start in the node cache,
the write-back buffers and the root counters, with 18 to 22 cells of logic,
and are for the RTL. The taller strip changes the outline of the
floorplan section of the specification.
