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
the databases of layout runs bank_sram_chains and top_open_extraction both
levels fail, on one short clock wire off the trunk layers in the bank and
seven in the top.

1 Current databases
===================

Both levels were run by ``make signoff`` on a clean checkout of commit
aaba7f4 (layout runs bank_sram_chains and top_open_extraction)::

    == handover mtu_bank: .../mtu_bank/layout/final.odb
    FAIL  trunk layers       trunk nets 128, wires off the trunk layers 1
    pass  padding            wide cells 7019, without padding 0
    pass  reserved M7 tracks M7 shapes 0, in reserved tracks 0
    handover mtu_bank: FAIL
    == handover mtu_top: .../mtu_top/layout/final.odb
    FAIL  trunk layers       trunk nets 191, wires off the trunk layers 7
    pass  padding            wide cells 17329, without padding 0
    pass  reserved M7 tracks M7 shapes 100001, in reserved tracks 0
    handover mtu_top: FAIL
    HANDOVER FAIL

The wires are jumpers of at most 0.41 um on M4 and M5 where a trunk net
moves between two neighbouring M6 tracks::

    FAIL clknet_1_0__f_clk                M4 wire (82.992, 115.104) to (83.112, 115.128)
    FAIL clknet_0__016629_                M4 wire (300.816, 381.696) to (300.936, 381.720)
    FAIL clknet_0__016628_                M5 wire (293.904, 388.420) to (293.928, 388.828)

At the top the jumper of clknet_0__016629_ stands beside a VSS strap on M7,
so the net could not step up to M7 there. On layout runs bank_spares and
top_grid_chains the bank had none and the top 19 on four nets, and on
bank_miss_buffers_2 and top_eco the report had listed 2 and 87 such wires.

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

As a third attempt, the trunk nets of each level were given to the detailed
router as the nets to route first and to give way last, in case the signal
nets had taken the tracks that a trunk net needed. Both levels were routed
again from their global routes of layout runs bank_sram_chains and
top_slew_reroute. Each detailed route came out byte for byte the same as
before (the bank's DEF and the top's ``11_detail_route.def``), with the same
jumpers, and the router reported four trunk nets of the top that miss their
layer range (DRT-9860). The router thus takes the clock nets first already,
and the jumpers come from fixed shapes beside the trunk, not from signal
wires. The option is not in the flow.

The supply shapes around each jumper were then listed from the final
databases of the latest whole run. The bank's jumper lies beside an M5 VDD
strap (x = 82.78 to 82.90 um) where a via stack joins it to the M1 and M2
rails at y = 115.0 um, and the trunk's M5 wire at x = 83.00 um steps one
track east there. The top's jumper of clknet_0__016629_ lies on the M7 VSS
strap at x = 300.86 to 301.02 um, at its via to the M8 VSS strap, so the net
cannot change M6 tracks on M7 at that place. The one of clknet_0__016628_
lies under the via stack between the M8 and M9 VDD straps at x = 294.2 to
295.8 um. A cure would keep the trunk nets' track changes away from the
grid's via stacks, for example by moving the trunk buffers by a few sites,
and was not tried.
