=====================================================
Top: static drop at the banks' supply pins
=====================================================

``make bank-supply-drop`` (``scripts/bank_supply_drop.tcl``) measures the
static IR drop at the banks' M6 supply pins on the top's final DEF, or on
``DEF=FILE``, and fails where the worst pin of either rail drops more than
the top's ir limit of 1.5% of 0.7 V. ``SUPPLY_DROP_LIMIT`` replaces that
limit. ``make signoff`` runs it among the own checks. Sign-off's own drop
analysis takes the banks' supply pins as ideal.

1 Method
========

The check runs two OpenROAD sessions on 2 threads at the typical corner
(TT, 0.7 V), with the functional SDC's clocks and default activity. Each
SRAM draws its Liberty power plus sign-off's macro power, which gives the
node SRAMs the 7.3 and 3.8 mW of the table of currents in the Gittern-MTU
specification, section 11.1. The cells share the rest of the level's
workload power in ``runs/signoff.csv`` in proportion to their Liberty
power.

The first session reads the bank's final DEF and parasitics. It hands each
instance's power (64.357 mW in all, 59.095 mW of it in the SRAMs) to the
crossings of the bank's M5 and M6 straps of each net over the instance,
where the bank's grid brings it up to its pins. The second session reads
the top's DEF, gives its own instances 51.043 mW (36.872 mW of it in the
SRAMs), feeds each net along its M9 pins as sign-off does, and gives
M8 and M9 sign-off's 0.01 kohm/um. Each bank is taken off the supply nets,
its 28 M6 straps a net are added as wires of the top, and a load at each
crossing draws that crossing's share. ``analyze_power_grid`` solves each
rail, and the worst load of a rail is its worst bank pin.

2 Cause
=======

The bank's counter tag SRAMs (3.8 mW each) and data pairs stand at both of
its side edges, and the banks stand against the die's west and east edges.
The following table gives the bank's power per net in 2.56 um columns of
its own frame, as the bank session maps it.

========================  =================  ===============
columns (bank frame)      share of the bank  density / mean
========================  =================  ===============
0 to 7.7 um (tags)        17.3 %             3.6
7.7 to 33.3 um (data)     17.3 %             1.1
61.4 to 97.3 um (keys)    26.0 %             1.2
125.4 to 151.0 um (data)  17.3 to 18.0 %     1.1
151.0 to 158.4 um (tags)  16.6 to 17.3 %     3.6 to 3.7
========================  =================  ===============

With M7 straps 10.24 um apart on a net over the whole bank, the outermost
strap of a net stood up to 8.4 um from the die edge (VSS at x = 7.824 um
over the west banks, VDD at x = 320.144 um over the east banks). The tags'
current then ran along the M6 straps (1.32 ohm/um) to it, and one M7 strap
of 0.16 um carried both stacked tags of a bank edge to M8. Along strap
y = 87.183 um of u_bank_2 (VSS) the drop was 32.5 mV at x = 0.3 um, 14.6 mV
at 8.4 um and 1.5 mV at 28.65 um.

The south banks' lowest VDD strap (y = 1.167 um in the bank) showed a
second fault, hidden behind the edges. It lies on the die's edge under the
M8 strap of VSS, and carries the key cache SRAMs' share. It dropped 15.2 mV at x = 80 um on the
former grid and again with edge bands alone.

3 Grid over the banks
=====================

Each bank has its own macro grid (``flow/pdn_mtu_top.tcl``) with three
kinds of M7 straps, all 0.16 um wide in the gaps between reserved tracks.

* Straps at the bank pitch, 10.24 um on a net, over the whole bank.
* Within 10.24 um of either side edge, straps in every fourth gap
  (1.024 um apart, nets in turn), five times the bank pitch against the
  tags' 3.6 times the mean current density. The south banks take the same
  pitch over the key cache SRAMs, 56 to 104 um in the bank's frame.
* Next to each edge, VSS in the outermost allowed gap and VDD two gaps
  inside it, since the outermost supply columns of the bank are VSS. The
  outermost gap keeps 1.28 um from the die's west edge, where clock and
  reset enter on M7, and 0.5 um from every other bank edge.

pdngen drops a strap that stands one gap from a strap of the other net, so
the pairs stand two gaps apart and band straps beside them give way. On the
grid with edge bands alone, each bank pin dropped about 2.5 mV more per um
of M6 between a net's outermost column and its nearest strap (7.9 mV at
0.9 um, 9.7 mV at 1.8 um, 11.1 mV at 2.2 um), which set the pairs.

The following table lists the straps next to each edge and the distance
from the outermost column of each net.

===================  =================  =================  ============
edge                 VSS strap (x um)   VDD strap (x um)   distance
===================  =================  =================  ============
west banks, west     1.424              1.936              1.12 / 1.44
west banks, east     157.840            157.328            0.41 / 0.24
east banks, west     170.640            171.152            0.35 / 0.29
east banks, east     327.824            327.312            0.41 / 0.73
===================  =================  =================  ============

Each north bank gets 20 or 21 straps more than before, each south bank 57
or 59. About 1,630 nets cross the north banks on M7, and the south banks
carry almost none.

4 Result
========

The check ran on each stage's DEF with parasitics estimated from placement,
in 5 to 8 minutes on 2 threads. The global and detail route DEFs hold the
same cells in the same places, so their rows compare. The following table compares the worst bank pin
of each rail and the worst top cell or macro, in mV.

=====================================  ==========  ==========  ===========  ===========
grid and DEF                           bank VDD    bank VSS    top VDD      top VSS
=====================================  ==========  ==========  ===========  ===========
bank pitch only, detail route          29.31       32.52       13.49        14.25
edge bands alone, detailed placement   15.50       8.84        146.34       162.27
this grid, detailed placement          8.90        7.48        121.79       125.22
this grid, global route                8.90        7.48        13.52        14.28
=====================================  ==========  ==========  ===========  ===========

The worst pins now stand at the west edge of u_bank_0, for example::

    pass  VDD worst bank pin u_bank_0 strap y = 92.967 um in the bank, at (0.492, 254.967)  8.90 mV  1.272 %  limit 1.5 %
    pass  VSS worst bank pin u_bank_0 strap y = 92.583 um in the bank, at (0.300, 254.583)  7.48 mV  1.069 %  limit 1.5 %

The south banks' lowest strap drops 4.4 mV. The worst top cell or macro
stays node tag SRAM g_tag[0], 0.03 mV above the former grid, whose M7
straps over the strip are unchanged. The top's own figures at detailed
placement do not compare with the others, since the cells' Liberty power
before the clock tree is some 20 times that after it, and the workload's
share lands on a few flops of the walker (scale 0.011 against 0.214 at
global route).

The M7 straps also change the routability-driven global placement, so the
run's placement and routes differ from those of the former grid throughout.
The global route ended with no overflow, at -198 ps of setup and -6.8 ps
of hold. Its estimate put 65,287 tracks over 115%, with the tightest spot on
the north banks' lower edge::

    [INFO GRT-9011] Tightest area (299.8, 161.9) (302.1, 164.2) um: 178% of what detailed routing can fill; 17.8% of the die is above 100%.

The first call of the detailed router fell from 39,786 violations to 302
within 7 minutes and then slowly to 3, where it stopped at its 30 minute
limit. None of the three lies at a new strap. They stand in the row channel
on the core M5 strap columns that the record top_route_room treats::

    Violations left: 2 Short on M2, 1 Short on M4.
      1 at ( 265.09 150.38 ) - ( 265.20 150.41 ): more nets than tracks
      1 at ( 270.28 152.62 ) - ( 270.45 152.64 ): an obstruction takes the tracks
      1 at ( 270.36 158.29 ) - ( 270.53 158.31 ): an obstruction takes the tracks

The router reports 1,568 spacing faults of supply straps to the reserved
M7 tracks' blockages as not counted, two for each M7 strap, 314 more than
the former grid for its 157 new straps. An earlier layout with edge bands
alone (without the pairs and the key cache span) closed its detailed route
in the first call, in under 6 minutes.

5 Failing inputs
================

With ``SUPPLY_DROP_LIMIT=5`` on the detail route of the former grid both
rails passed and the target ended ``BANK SUPPLY DROP PASS``. Without
``DEF`` on a build with no final DEF, the top's session stops with
``FAIL  no file .../final.def`` and the target fails. On a global placement
DEF the cells are not yet on their rows, and the analysis stops with
PSM-0069 (connectivity of VDD), which fails the check.

6 Released top
==============

The same grid in layout run top_release_1_2, on the release 1.2 netlists,
closed its detailed route (two calls left 2 and 1 violations, the third
none) and its ECO. On its final DEF the check passed::

    pass  VDD worst bank pin u_bank_0 strap y = 92.967 um in the bank, at (0.492, 254.967)  8.86 mV  1.266 %  limit 1.5 %
    pass  VSS worst bank pin u_bank_0 strap y = 92.583 um in the bank, at (0.300, 254.583)  7.45 mV  1.064 %  limit 1.5 %

The same netlists with the former grid gave 30.72 mV (4.39 %) on VDD and
32.42 mV (4.63 %) on VSS. The grid's cost is the top's insertion, which
rose to 613.4 ps against 595 (record release_1_2).

7 Not checked
=============

The margin at the worst pins (1.6 mV on VDD, 3.1 mV on VSS) comes from the
layout's parasitics and default activity scaled to the workload's power.
Current density in the new straps and their vias was not checked, and the
kit gives no limit for it. The bank's own M5 straps, which also join its M6
straps, are still left out, which errs towards a larger drop.
