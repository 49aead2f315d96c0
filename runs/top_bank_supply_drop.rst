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

2 Result
========

The check was run on the top's detail-route DEF of a clean build of the
current sources with 11_detail_route.def as ``DEF``, since that build's
detailed route stopped at 72 violations. The grid is complete and the
cells are placed at that stage, but the top's parasitics are estimated from
placement. The
run took 8 minutes, and it fails on both rails::

    FAIL  VDD worst bank pin u_bank_1 strap y = 92.967 um in the bank, at (328.044, 254.967)  29.31 mV  4.188 %  limit 1.5 %
    FAIL  VSS worst bank pin u_bank_2 strap y = 87.183 um in the bank, at (0.300, 87.453)  32.52 mV  4.646 %  limit 1.5 %

The following table compares the check with the earlier estimate and with
two variants of the check's own setup on the same DEF, in mV.

===============================================  ============  ============
bank supply pins                                 VDD           VSS
===============================================  ============  ============
estimate, top_grid_chains                        7.8           6.7
pins joined at one node, the analysis's default  7.77          6.21
bank current spread evenly over its crossings    7.99          3.01
this check                                       29.31         32.52
===============================================  ============  ============

The worst top cell or macro is node tag SRAM g_tag[0], at 13.49 mV (1.93%)
on VDD and 14.25 mV (2.04%) on VSS, against sign-off's 8.46 mV (1.21%) on
layout run top_trunk_route. Both tags of this build meet a single M6 strap
of each net, 1 um below their top edge.

3 Cause
=======

The bank's counter tag SRAMs (3.8 mW each) and data pairs stand at its
outer edges, and the banks stand against the die's west and east edges.
Over a bank the top's M7 straps stand 10.24 um apart on a net, and the
outermost one of a net is up to 8.4 um from the die edge (VSS at x = 7.824
um over the west banks, VDD at x = 320.144 um over the east banks). The
tags' current therefore runs along the M6 straps (1.32 ohm/um) to that
strap, and one M7 strap of 0.16 um carries both stacked tags of a bank edge
to M8. Along strap y = 87.183 um of u_bank_2 (VSS) the drop is 32.5 mV at
x = 0.3 um, 14.6 mV at 8.4 um and 1.5 mV at 28.65 um.

4 Failing inputs
================

With ``SUPPLY_DROP_LIMIT=5`` on the same DEF both rails pass and the target
ends ``BANK SUPPLY DROP PASS``. Without ``DEF`` on that build, which has no
final DEF, the top's session stops with ``FAIL  no file .../final.def`` and
the target fails.

5 Not checked
=============

The released databases (top_trunk_route, bank_sram_chains) and a final DEF
of the current sources were not available, so no figure here is one of the
release. Per-cell activity of the workload was not used, and the SRAMs'
Liberty power is taken at default activity. The bank's own M5 straps, which
also join its M6 straps, are left out, which errs towards a larger drop.
Current density was not checked, and no sign-off run was made on this
build to compare the tag SRAM figures.
