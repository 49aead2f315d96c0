=====================================================
Both levels: handover report
=====================================================

``make handover-LEVEL`` runs the manufacturability check
(``scripts/check_manufacturability.tcl``) on the level's routed database,
``final.odb``, or on ``DB=FILE``, and writes its report to
``build/handover/LEVEL.rpt``. It then judges the report section by section.
Each of the three sections (trunk layers, padding of wide cells, reserved M7
tracks) must be present and end on its count line, and passes only with no
fault listed and a count of 0. ``make handover`` runs both levels and fails
if either does. ``make handover-check-LEVEL REPORT=FILE`` judges a report
that already exists. The report now begins with the level and the database
it was made from.

The target fails when the database is missing, when the check stops before
it has written every section, and when any section shows a violation. On
the databases of layout runs bank_miss_buffers_2 and top_eco it fails
today on the clock trunk layers alone, which the layout is being changed
to fix.

1 Current databases
===================

Both levels were run from the current routed databases (layout runs
bank_miss_buffers_2 and top_eco), in a build folder that links to them::

    == handover mtu_bank: .../mtu_bank/layout/final.odb
    FAIL  trunk layers       trunk nets 97, wires off the trunk layers 2
    pass  padding            wide cells 6970, without padding 0
    pass  reserved M7 tracks M7 shapes 0, in reserved tracks 0
    handover mtu_bank: FAIL
    == handover mtu_top: .../mtu_top/layout/final.odb
    FAIL  trunk layers       trunk nets 229, wires off the trunk layers 87
    pass  padding            wide cells 17414, without padding 0
    pass  reserved M7 tracks M7 shapes 100772, in reserved tracks 0
    handover mtu_top: FAIL
    HANDOVER FAIL

The bank's two wires are jogs of 0.12 um on M4 in clock branches, more than
2 um from every pin of their nets::

    FAIL clknet_3_6__f_clk                M4 wire (104.880, 92.352) to (105.000, 92.376)
    FAIL clknet_0__09137_                 M4 wire (76.992, 95.904) to (77.112, 95.928)

The top's 87 lie in the strip's buffered branches and at the channel
crossing, for example::

    FAIL clock_trunk_row                  M5 wire (161.424, 155.712) to (161.448, 158.044)
    FAIL clock_trunk_column               M4 wire (163.041, 155.616) to (167.529, 155.640)
    FAIL clknet_0_clock_strip             M5 wire (224.688, 350.516) to (224.712, 350.529)

Below the two new header lines, the reports match line for line those that
``make manufacturability-LEVEL`` wrote from the same databases in the main
build folder.

2 Negative tests
================

Three bad inputs were given to the targets, and each made them fail with
make's status 2.

A copy of the bank's final database had a piece of M3 of 10 um added to the
trunk net clk, about 30 um from its pins, with a short script on the
database's wire encoder. The trunk section listed it beside the two known
wires::

    FAIL clk                              M3 wire (39.991, 60.003) to (50.009, 60.021)
    FAIL  trunk layers       trunk nets 97, wires off the trunk layers 3
    handover mtu_bank: FAIL

The bank's report with its third section cut off was judged with
``make handover-check-mtu_bank REPORT=FILE``::

    FAIL  trunk layers       trunk nets 97, wires off the trunk layers 2
    pass  padding            wide cells 6970, without padding 0
    FAIL  reserved M7 tracks no section or no count line
    handover mtu_bank: FAIL

A database path that does not exist stopped the top's target before the
check ran::

    FAIL  no database .../negative/missing.odb

3 Not checked
=============

No database that passes every section was available, since both levels
carry trunk faults today. The pass of a whole report is therefore seen only
section by section (padding and reserved tracks at both levels).
