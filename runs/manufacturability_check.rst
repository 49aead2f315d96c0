=====================================================
Both levels: trunk layers, padding and reserved tracks
=====================================================

``make manufacturability-LEVEL`` runs ``scripts/check_manufacturability.tcl``
on the level's ``final.odb`` (or on ``DB=FILE``) and writes
``reports/manufacturability.rpt`` in the level's layout folder. It exits 1
on any violation, and 2 when the database or the level is unknown.

1 Checks
========

The following table gives the three checks and what each one counts as a
violation.

==================  ==========================================================
check               violation
==================  ==========================================================
trunk layers        a wire of a trunk net off M5-M6 in the bank or off M6-M7
                    at the top, more than 2 um from every pin of its net
padding             a cell with five or more signal inputs with less than one
                    site (0.054 um) to the next cell body on either side of
                    its row; filler and decap cells count as free
reserved tracks     a wire, via, supply strap or pin shape on M7 that reaches
                    into the width of every fourth M7 track of the level's
                    grid, from its first (x = 0.016 + 0.256 m um)
==================  ==========================================================

A trunk net is a clock net that reaches no register, latch, clock gate or
SRAM clock pin, from the root down to the leaf buffers' inputs. A bank's
clock pin ends the top's trunk, so the nets that drive the banks count as
trunk. The allowance of 2 um covers the short hookups from a clock gate's
output to the buffer beside it (on M2 to M4). With an allowance of 1 um,
nine such nets of the bank failed, none longer than 1.8 um. The bank has no
M7 grid, so its reserved tracks are taken from the platform's track plan.

2 Runs
======

On the bank's final database of run bank_port_buffers the check passed::

    mtu_bank: trunk nets 121 (0 wires off M5-M6), wide cells 9026 (0 unpadded), M7 shapes 0 (0 in reserved tracks)
    manufacturability: pass

The trunk nets carry 3,123 um of M5 and 2,836 um of M6, and 142 um of M2
to M4 within reach of their pins.

It was seen to fail on two bad inputs, both ending with exit status 1
(make reports 2). The first was a copy of the bank's final database in which
a short script put a VSS strap of 10 um on reserved track 100 and moved one
AO32x1 (``_36180_``) by 0.162 um against its right-hand neighbour::

    FAIL _36180_                   right gap 0.000 um to rebuffer2156
    FAIL VSS                       wire M7 (25.600, 10.000) to (25.632, 20.000)
    manufacturability: FAIL (2 violations)

The second held the bank's final database to the top's trunk layers
(``LEVEL=mtu_top``), and failed on 801 wires of M5::

    FAIL clk                       M5 wire (157.296, 152.799) to (157.320, 152.812)
    manufacturability: FAIL (801 violations)

On the routed top of run top_m2_rails (``11_detail_route.odb``, with 8
router violations left) the check failed on the trunk layers alone, with
the same 133 wires as after the router's first call::

    mtu_top: trunk nets 179 (133 wires off M6-M7), wide cells 17972 (0 unpadded), M7 shapes 85244 (0 in reserved tracks)

The top's trunk nets carry 4,400 um of M6 and 4,492 um of M7, and 441 um
of M5 and 247 um of M4. Most of the wires off M6-M7 belong to the strip
tree's gated branches (``clknet_0__016494_`` and its neighbours), which run
short vertical pieces on M5. The hand-built trunk leaves M6-M7 at the
channel crossing, where ``clock_trunk_column`` has 4.4 um of M4 and
``clock_banks_south`` drops to M3 and M4 on its way to the south banks'
clock pins, among the violations that the router left there.

On the bank with rails on M2 (run bank_m2_rails) the check finds one wire:
a jog of 0.12 um on M4 between two M5 tracks of the gated branch
``clknet_0__10282_``, 5 um from the nearest pin of its net::

    FAIL clknet_0__10282_           M4 wire (45.264, 108.864) to (45.384, 108.888)

3 Not checked
=============

Vias between M1 and M5 on trunk nets are not judged, since every pin is
reached through them.
