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
the databases of layout runs bank_spares and top_grid_chains the bank
passes, and the top fails on 19 short clock wires off its trunk layers.

1 Current databases
===================

Both levels were run from the current routed databases (layout runs
bank_spares and top_grid_chains), with the report folder given on the
command line (``HANDOVER=DIR``) so that the reports already made from the
same databases stayed in place::

    == handover mtu_bank: .../mtu_bank/layout/final.odb
    pass  trunk layers       trunk nets 115, wires off the trunk layers 0
    pass  padding            wide cells 6861, without padding 0
    pass  reserved M7 tracks M7 shapes 0, in reserved tracks 0
    handover mtu_bank: pass
    == handover mtu_top: .../mtu_top/layout/final.odb
    FAIL  trunk layers       trunk nets 280, wires off the trunk layers 19
    pass  padding            wide cells 17409, without padding 0
    pass  reserved M7 tracks M7 shapes 97070, in reserved tracks 0
    handover mtu_top: FAIL
    HANDOVER FAIL

The new reports match the earlier ones line for line, and
``make handover-check-LEVEL REPORT=FILE`` gives the same verdicts on those.

With the trunk layer rule of record bank_spares the bank's two M4 jogs are
gone. The top, laid out again under the same kind of rule, has 19 wires
left of its 87. They are stubs and jogs of at most 0.15 um on M4 and M5 in
four clock nets of the strip's tree, in the north half of the strip, for
example::

    FAIL clknet_0__016595_                M4 wire (238.608, 407.376) to (238.728, 407.400)
    FAIL clknet_0__016632_                M5 wire (295.296, 377.284) to (295.320, 377.436)
    FAIL clknet_0__016640_                M4 wire (202.402, 409.632) to (202.417, 409.656)

On layout runs bank_miss_buffers_2 and top_eco the report had listed 2 and
87 such wires, and both levels failed.

2 Negative tests
================

Three bad inputs were given to the targets, on the databases and reports of
layout runs bank_miss_buffers_2 and top_eco, and each made them fail with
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

The bank's report of layout run bank_spares is the first that passes every
section, so the pass of a whole report is now seen at the bank. The
negative tests were not repeated on the new databases.

4 Clock jumpers
===============

The bank of layout run bank_sram_chains, whose only change is the SRAM
clock chains (record bank_sram_chains), has one jumper of 0.12 um on M4 in
the tree net clknet_1_0__f_clk at (83.0, 115.1) um, far from its pins. As a
second attempt at this class, the ECO took out the wires of every trunk net
with such a jumper and routed them again among the settled wires. The router
put the same jumper back at the same place, so this step is not in the flow.
The jumpers of the top's strip tree were not tried this way.
