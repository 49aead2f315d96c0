=====================================================
Top: side pins under the M6 straps
=====================================================

The first detailed route of the top stopped before routing a net, because
the router found no access point on 73 pins of the metadata port, and said
that fixed metal, blockages or the die's edge shut them in.

1 Diagnosis
===========

All the pins that were named lie on M6 on the east and west edges, where
the core reaches the die edge and the M6 straps run out to it. The pins are
placed with the floorplan, before the power grid exists, so the pin placer
could not keep them off the straps. For example::

    mdp_req_addr[18] M6 319827 319424 319896 319456
    VSS strap on M6, y = 319.239 to 319.527 um, pitch 5.4 um

2 Fix
=====

The power grid stage now looks, after pdngen, for signal pins that overlap
a supply wire of their own layer (or lie within its spacing), and moves each
one along its edge a track at a time to the nearest place clear of supply
wires and other pins. The pin placer can move a pin one more track away from
a strap than asked, which in one run put two pins on one place, and
global routing refused the pin placement, so each new place is read
back and checked again. The top moved 68 pins on the latest netlist (69 on the
one before) and the bank none.

The following table gives the figures of the failing run and of the latest
run, which is on a later netlist with a wider die.

==============================  ===================  ===================
figure                          pins as placed       pins moved
==============================  ===================  ===================
pins moved off the straps       0                    68
pins without access point       73                   0
detailed routing                stopped at start     ran
==============================  ===================  ===================

Moving the pins after the floorplan leaves the floorplan's own pin report
(the metadata pin density check) on the places before the move. The moves
are one to a few tracks, along the same edge and layer.
