=====================================================
Top: logic in the channels
=====================================================

The first top placements put the top's own logic into the channels between
the banks. Global placement pulled the bank-facing registers toward the
south banks' pins, and repair put buffers into the column channel beside the
north banks.

1 Failure
=========

The first run stopped in detailed placement, because the tap cells at the
SRAMs' pin sides lay under hard placement blockages::

    [WARNING DPL-9532] 742 of them are fixed and lie under a placement blockage
    [ERROR DPL-0033] detailed placement checks failed during check placement.

Its global route, taken after repair, overflowed on 45,642 tracks, 21 at the
worst gcell edge. About 13,700 of the top's 68,000 cells stood in the
channels.

2 Diagnosis
===========

The pin-side blockages became soft, and soft blockages over both channels
kept global placement out of them. Overflow fell to 21,958, and the
congestion report placed nearly all of it at horizontal gcell edges of zero
capacity beside the column channel. The nets there ran from repair buffers
in the column channel (x 156 to 164 um, y 215 to 235 um) to the strip, for
example::

    net18094: load_slew18094/Y @ (159, 215)  rebuffer1338/A @ (190, 305)
    _012678_: u_bank_3/miss_page[25]  load_slew18732/A @ (163, 220)

Over a bank the top has M7 alone, which runs north-south, so no wire can
leave the column channel sideways until it reaches the row channel or the
strip. Buffers on the long nets to the south banks had been legalised into
the nearest rows, which were those of the column channel.

3 Fix
=====

The rows of the column channel are removed in the floorplan, so the channel
carries wires only. The row channel keeps its rows, under a soft blockage,
for the clock trunk and repeaters.

The following table gives the figures before and after.

==================  ==================  ================
figure              soft blockages      rows removed
==================  ==================  ================
overflow            21,958              2,094
worst gcell edge    8                   6
WNS                 -511 ps             -635 ps
TNS                 -1,305 ns           -1,946 ns
==================  ==================  ================

Timing is worse after the fix, because the cells that stood in the channels
now share the strip. The failing paths are set by the RTL: the walker's
update of every walk from the node cache's result (58 points), the
write-back buffers' counter update (48 points) and the root counters' update
from a write-back (50 points). Scan-enable paths also fail, because the flow
constraints time scan_en at the core period.
