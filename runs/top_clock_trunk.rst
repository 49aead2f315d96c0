=====================================================
Top: clock trunk and strip tree
=====================================================

The top's clock enters at the south-west corner on M7. The trunk is built
by ``flow/cts_mtu_top.tcl`` with five BUFx24 buffers, as the following table
gives them. Its nets carry a non-default rule of double width and spacing on
M6 and M7, the top's clock layers, and are marked dont_touch with their
buffers.

================  ===========================  ================================
buffer            place                        drives
================  ===========================  ================================
clock_root        row channel, west end        the row channel trunk on M6
clock_crossing    row channel, at the crossing the column channel trunk
clock_south       row channel, at the crossing u_bank_2/clk and u_bank_3/clk
clock_north       strip, top of column channel u_bank_0/clk and u_bank_1/clk
clock_strip_root  strip, top of column channel the strip's own tree
================  ===========================  ================================

The pin reaches clock_root over about 150 um of M7 above u_bank_2, where no
row lies. The node SRAMs' clock pins are taken off the tree before it is
built and hung on it afterwards, as in the bank.

1 Runs
======

The first run gave the tree builder the list of nets to build on
(clock_strip and the APB clock's net). It built nothing behind the clock
gates, whose outputs were not listed. Gated nets of up to 670 sinks were
left unbuffered, the largest slew at a register was 8.7 ns, and the
insertion came out at 4,119 ps.

The second run listed the gates' output nets too. Each gated net then got a
tree of its own, 140 to 190 ps deep, behind a gate that the strip tree
treated as a leaf, so the gated registers came last. The strip tree itself
reached its registers in 187 to 202 ps, but the latest register, behind a
gate of the write-back buffers
(u_tree.u_writeback.g_buffer[1].g_half[0].half_data[234]), was clocked
735 ps after the pin.

Insertion was 679 ps at the slow corner, over the limit of 595 ps, and hold
missed by 206 ps before repair.

The third run gives the tree builder no list. It leaves the trunk as built,
because the trunk is dont_touch, builds the strip tree below clock_strip,
and balances the gated branches and the strip's registers against the
banks' clock pins plus the tree inside each bank, as the bank's Liberty
gives it. The tree builder reported that the clock reaches the clock gates
169 ps before the last register, which is how the gated branches make up
their own depth.

2 Figures
=========

The following table gives the clock figures of the second and third runs
after the tree and, for the third, after timing repair. Insertion is the
latest clock arrival at a register, inside the banks too, from the clock
pin, with placement estimates. Skew across banks compares the arrivals at
the four banks' clock pins.

==========================  ==============  ==============  ==============
figure                      listed nets     no list         no list,
                            (tree)          (tree)          after repair
==========================  ==============  ==============  ==============
insertion, slow corner      679 ps          494 ps          538 ps
insertion, fast corner      427 ps          307 ps          352 ps
skew across banks, slow     18.1 ps         18.1 ps         35.7 ps
skew across banks, fast     16.8 ps         16.8 ps         31.9 ps
worst hold before repair    -206.5 ps       -75.5 ps        +7.6 ps
WNS, flow SDC               -697 ps         -701 ps         +13 ps
==========================  ==============  ==============  ==============

Timing repair behind the tree took the top from -701 ps to +13 ps of setup
slack and put in 5,131 hold buffers. It also took out 6,389 buffers that
placement repair had put in with ideal clocks.

3 Routing
=========

On the latest netlists (the top of 56,046 cells, the bank of 29,631), the
trunk and tree as above gave the following figures on the global routes,
after setup and hold repair there. The bank's clock pins arrived at 216 to
239 ps at the slow corner.

==========================  ==============
figure                      global routes
==========================  ==============
insertion, slow corner      580.5 ps
insertion, fast corner      382.7 ps
skew across banks, slow     22.3 ps
skew across banks, fast     20.6 ps
WNS, flow SDC               -65.7 ps
TNS, flow SDC               -0.27 ns
worst hold                  +5.1 ps
overflow                    192 edges
==========================  ==============

The worst setup path runs from the metadata port's address register to its
pin on the east edge, through five small repair buffers.

The detailed route of the same run stopped after 15 minutes on four threads
with 1,689 violations, because the count fell too slowly (from 2,294 to
2,283 in its last 16 passes). Of them 700 were end-of-line keep-outs, 524
shorts and 202 end-of-line spacings, 538 on M6 and 390 on M2, and nearly
all lay over and between the node SRAMs (x = 160 to 200 um, y = 320 to
400 um) and at the north edge above the second pair (x = 240 to 260 um,
y = 400 to 440 um). Over an SRAM only M5 and M6 are free, beside the M5 and
M6 straps, and the gap of 6 um between the two pairs holds rows whose cells
can leave it only at its ends. These are the likely causes, not yet
confirmed. Extraction then refused the shorts, so no routed timing was
measured. The insertion of 580.5 ps leaves 14.5 ps to the limit
before extraction, and was not measured on routed wires.
