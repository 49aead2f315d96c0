=====================================================
Top: channels of at most 12 um
=====================================================

The requirements allow plain channels of at most 12 um between partitions.
The top's row channel was 12 um rounded up to whole rows (12.15 um) and its
column channel 12 um rounded up to the next place where the mirrored east
column's M5 pins meet the top's M5 tracks (12.31 um). The floorplan check
had been widened to a band of 12.0 to 12.5 um, so it passed.

1 Report
========

With the check set back to at most 12.0 um, it fails on the floorplan of
layout run top_eco::

    MISS  channels: 12.150 to 12.312 um between banks, over 12.0 um or closed
    FLOORPLAN CHECK FAIL mtu_top: 1 misses

2 Fix
=====

Both channels are now rounded down. The row channel takes the whole rows
that fit in 12 um (44 rows of 0.27 um). The column channel starts from the
last site at or under 12 um and steps west one site at a time until the
east column's origin is congruent to the M5 track phase, which it is at
11.88 um. The floorplan stops with an error if no such place lies within
100 sites. The finding is entered in the design review (section 3).

The following table gives the outline before and after.

=====================  ==================  ==================
figure                 top_eco             this run
=====================  ==================  ==================
row channel            12.150 um           11.880 um
column channel         12.312 um           11.880 um
die                    328.968 x 416.610   328.536 x 416.340
die area               137,054 um2         136,783 um2
aspect                 1.27                1.27
floorplan check        MISS                PASS
=====================  ==================  ==================

The die area goal of the top (at most 140,000 um2) holds in both.

3 Not checked
=============

The narrower channels were not judged on their own. They went into the
same top layouts as the new power grid, the spare cells and the clock
chains (records top_power_grid and top_clock_balance), so the routing
figures there cover all of these together.
