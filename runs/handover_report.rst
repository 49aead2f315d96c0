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
the databases of layout runs bank_sram_chains and top_trunk_route the top
passes and the bank fails on one short clock wire off the trunk layers.

1 Current databases
===================

Both levels were run by ``make signoff`` on a clean checkout of commit
0bb0626 (layout runs bank_sram_chains and top_trunk_route)::

    == handover mtu_bank: .../mtu_bank/layout/final.odb
    FAIL  trunk layers       trunk nets 128, wires off the trunk layers 1
    pass  padding            wide cells 7019, without padding 0
    pass  reserved M7 tracks M7 shapes 0, in reserved tracks 0
    handover mtu_bank: FAIL
    == handover mtu_top: .../mtu_top/layout/final.odb
    pass  trunk layers       trunk nets 191, wires off the trunk layers 0
    pass  padding            wide cells 17329, without padding 0
    pass  reserved M7 tracks M7 shapes 100352, in reserved tracks 0
    handover mtu_top: pass
    HANDOVER FAIL

The following table gives the wires off the trunk layers before and after
the trunk route stage (section 5), each from a whole run on a clean
checkout.

=========  ======================================  ======================================
level      commit aaba7f4 (top_open_extraction)    commit 0bb0626 (top_trunk_route)
=========  ======================================  ======================================
mtu_bank   1                                       1
mtu_top    7 on two nets                           0
=========  ======================================  ======================================

Before the stage, on commit aaba7f4, both levels failed. The wires were
jumpers of at most 0.41 um on M4 and M5 where a trunk net moves between two
neighbouring M6 tracks::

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
295.8 um. Section 5 gives the fourth attempt at a cure.

5 Fourth attempt: trunk route stage
===================================

A stage between the ECO and the final stage (``flow/trunk_route.tcl``)
finds the steps by query on the routed database: every wire of a trunk net
off the level's clock layers more than 2 um from the net's own pins, as the
report counts them, with the grid's vias within 0.5 um of each step listed
beside it. Each round puts a routing obstruction on the layer below the
clock layers (M4 in the bank, M5 at the top) over each step, 0.6 um round
it, opens the stepping trunk net and every net with wire or vias on that
layer inside an obstruction, and routes them again. The obstructions of
earlier rounds stay until the last route is done and are then removed, so
the database keeps none. At the top a stepping net also loses the tree's
double-spacing rule (``trunk_route_drop_rule``). The stage writes
``reports/trunk_route.rpt``, and the layout tool's list of the held nets
still off their layers goes to ``reports/trunk_layers.rpt`` (hook
trunk_report). No coordinate is typed in. At most three rounds run.

In the bank the single step of clknet_1_0__f_clk lay beside the VDD strap's
via stack (VIA23, VIA34 and VIA45 at the M2 rail at y = 115.0 um). One
round opened 29 nets, and the trunk net then changed track on M6 at y =
115.5 um. The route closed with no violation in 11 s, the second round
found no step, and sign-off's slack, electrical, LVS and routing checks
passed on it with the same setup slack (+45.8 ps)::

    round 1: 1 steps off M5-M6
      clknet_1_0__f_clk  M4 (82.992, 115.104) to (83.112, 115.128), grid vias near: VDD VIA23_1_3_36_36, VDD VIA34_1_2_58_52, VDD VIA45_1_2_58_58, ...
      1 obstructions on M4, 29 nets routed again
    round 2: 0 steps off M5-M6

The bank's timing views changed with it in the fourth decimal of some
indices, and the top, built again from the floorplan on them, no longer
closed its detailed route: four calls left 262, 62, 47 and 46 violations,
mostly shorts on M6 between nets of the write and read data pins at the pin
edges of the node data SRAMs (x = 144.0, 216.7 and 245.3 um). Routing the 80 nets at the violations again raised the count to
59, and a further call with wires off the tracks left 45. Release 1.0
therefore runs the stage in the bank with no round
(``trunk_route_mtu_bank.tcl``), so that the bank and its views stay those
of layout run bank_sram_chains, and the bank's step stands. Taking the cure
needs a top route with more room at those pin edges first.

At the top the rounds first kept the double-spacing rule and did not
converge. On the ECO database of layout run top_open_extraction the seven
steps were cured, but the opened root nets of the strip's clock gates
(clknet_0__016617_ to clknet_0__016629_) stepped again on M5 beside the new
obstructions, mostly where no grid via is near. The router also took 28 GB
in these routes, against 4 GB in the ECO. With the rule dropped from each
stepping net, the same database converged in two rounds and 10 GB (layout
run top_trunk_route)::

    rule kept        round   steps   obstructions   nets routed again
    yes              1       7       7              65
    yes              2       14      21             116
    yes              3       15      36             110
    yes              4       5       41             67
    yes              5       14      --             --
    dropped          1       7       7              65
    dropped          2       5       12             56
    dropped          3       0       --             --

The cause at the top is thus the crowd of gated root nets round the strip's
clock gates, where M7 offers a double-spaced net only the tracks between
straps and reserved tracks, and not the grid's stacks alone. The nets that
lost the rule keep the default width and spacing of M6 and M7, and
sign-off's slack and electrical checks pass on the result (setup +9.0 ps at
the stage).

The router's warning DRT-9860 on the top's detailed route counted four
nets and named only the first (clknet_0__016595_), which is not among those
left on the final database. On the final database of top_open_extraction
the tool's list held three: clknet_0__016628_ (0.512 um off M6-M7) and
clknet_0__016629_ (0.608 um), the two nets with the steps above, and
clknet_2_0__f__016608_ with 0.021 um of pin hookup, which the handover
report allows. After the trunk route stage the list holds only the last::

    net layers off_layers length least greatest group verdict
    clknet_2_0__f__016608_ M6-M7 0.021 6.825 - - - off_layers
    1 of 199 nets miss.

6 Release 1.1
=============

Release 1.1 runs the bank's trunk route round that release 1.0 left out, as
a step of its ECO on the released bank (record bank_eco_1_1). The top keeps
its release 1.0 database there, so the changed views no longer move its
route. The round cured the bank's step (1 step to 0, setup +22.4 ps and hold
+9.5 ps in the flow), and the handover report on the release 1.1 databases
passes at both levels: 128 bank trunk nets and 191 top trunk nets, none off
their layers, padding and the reserved M7 tracks clean. The top's sign-off
slack with the new bank views is unchanged at +9.0 and +6.7 ps.
