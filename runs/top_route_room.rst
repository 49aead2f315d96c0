=====================================================
Top: room for the router at the strap columns
=====================================================

The top's detailed route on the current sources (the top netlist of release
1.0, the bank views of release 1.1) stopped with 72 violations after four
calls of the router (910, 125, 78 and 72), in 27 minutes on four threads.
Layout run top_route_room lays the top out again from its floorplan with two
sets of placement blockages and closes the route in the first call.

1 Diagnosis
===========

The 72 violations lay in four places. Three of them stood on the column of
a core M5 strap pair (x = 0.3 + 5.4 k um), as the following table gives
them.

=================================  ==========  ===============================
place                              violations  layers and kind
=================================  ==========  ===============================
row channel, x = 151.5 to 158.5    16          M2 and M4 shorts, M4 to VSS
row channel, x = 264.9 to 270.6    30          M2, M4 and M6 shorts, M4 to VSS
strip, data macro 3 pin edge       12          M6 shorts, M6 end of line
strip, top band, x = 259.5         11          M2 and M4 shorts, M4 to VSS
=================================  ==========  ===============================

Each strap pair joins the M2 rails by a via stack at every rail, with pads
on M3 and M4. At these three places 13 of the shorting nets had a pin on a cell
under the very pair at which they shorted (such as ``rebuffer21779`` at
x = 157.1 um, ``load_slew22122`` at x = 270.2 um and four hold buffers at
x = 259.5 to 259.9 um), where the stack's pads close the pin's escape on
M3. The end-of-line and corner faults were all to the VSS
pads on M4. Cell density did not set these places apart: the row channel
holds only repeaters, at 15.8 and 15.3% in 12 um windows round the two
clusters against 6 to 19% along the rest of the channel. The global route
had four overflowing gcell edges, all in the gcell column of the strap at
x = 264.9 um (capacity 29 to 32, usage one more). The row channel carries
the south banks' pin nets (``fill_data``, ``wb_data``, configuration, scan
and APB) east and west to their repeaters, so its horizontal tracks are
nearly full, and a strap column is where they run short first.

At data macro 3 (x = 245.45 um, pins west) the shorting nets were write
data and repeater nets driven from the port logic at x = 280 to 300 um. They
cross the macro on M6, the only horizontal layer over it, and drop at its
pin edge to the M4 pins or go on to repeaters at x = 236 to 244 um, which
legalisation had put into the soft keep-out of the pin side.

2 Change
========

The power grid stage (``flow/pdn_mtu_top.tcl``) now lays hard placement
blockages, row by row around the fixed taps and end caps:

- under every core M5 strap pair, one site either side, in the row channel
  and in the strip (20,722 row pieces),
- in a lane of 2 um (``pin_lane`` in ``flow/mtu_top.tcl``) along the pin
  edge of every node SRAM, inside the soft keep-out of 4 um (730 pieces).

They cost about 8% of the rows in the strip and the row channel. A first
try laid them over whole columns and failed the placement check on 962 end
caps and taps under them.

3 Figures
=========

The following table compares the run with the route of the same sources
before the change. Both run on four threads from the same netlists.

==============================  ================  ================
figure                          before            top_route_room
==============================  ================  ================
global route overflow           4 edges           0
die above 100% of tracks        19.3%             18.8%
tracks over 115%                54,524            41,886
tightest gcell                  148%              174%
setup WNS at global route       -262.1 ps         -163.2 ps
hold WNS at global route        +11.4 ps          +10.1 ps
router calls, violations        910, 125, 78, 72  0
detailed route time             27 min            3.4 min
setup WNS, detailed route       --                +25.0 ps
hold WNS, detailed route        --                -55.9 ps
==============================  ================  ================

The first call of the router fell from 32,641 violations to 0 in nine
iterations. The tightest gcell moved to the south edge of u_bank_0
(x = 63.8 um, y = 163.0 um). The ECO stage then added 2,315 hold buffers
for 417 endpoints and routed them clean.

4 Robustness
============

The bank's trunk route stage with no round gives the same bank database
byte for byte on the current sources, since its one round finds no step, so
it could not serve as a second case. The same change was therefore run with
a placement density of 0.58 instead of 0.60, which gives another placement
of the same netlist. Its global route had 11 overflowing edges, all in the
row channel in the gcell column beside the strap at x = 97.5 um, with setup
at -54.4 ps. Its first router call left 355 violations after 12.6 minutes
and the second 61 after 3.4 minutes; the third had not ended when this
record was written. The change thus closed one placement in one call and
left the other on the same slow descent as before it.

5 Open
======

The row channel's horizontal tracks remain the limit: the second placement
overflowed there, at another strap column. A cure with margin has to take
demand out of the channel or stacks off its straps, for example by feeding
its rails from fewer strap pairs. The final stage, the handover report and
sign-off's slack and electrical checks on this run are listed in the report
of the run, not here.
