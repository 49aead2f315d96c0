=====================================================
Gittern-MTU integration notes
=====================================================

1 Design
========

Gittern-MTU is delivered as one hard block, ``mtu_top``, which contains its
four bank partitions. It sits between the CXL.mem transaction layer, the inline
AES-XTS engine (through its verify port), the DRAM scheduler (through its
metadata port) and the APB bus of the controller. It runs on one core clock of
800 MHz and an APB clock of 100 MHz, in one voltage domain. These notes give
what the chip needs to place, connect, clock, power, test and start the block.
The behaviour at the ports is given in the Gittern-MTU interface
specification, and the design in the Gittern-MTU specification.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle of 329.0 x 416.6 um on the latest netlists (layout
run top_eco). The four banks fill the south part as a 2x2 array, and
a strip of 105 um across the north side holds the top's logic and its six
SRAMs. The outline follows the netlists, and it is fixed only with the last
layout run before hand-off. The block routes signals on M2 to M7 and carries
power straps on M8 and M9 over its whole outline, so no chip wire can cross it.

2.2 Pins
--------

The following table gives the pins by edge. The west and east pins lie within
the strip, from y = 318.6 um to the top of the core at 423.6 um. Positions are
given as fractions of the block's width or in um from its south-west corner.

===========  =====  ==============================  ========  ============================
edge         pins   ports                           layers    stretch
===========  =====  ==============================  ========  ============================
west         152    cxl_rd_req\_, cxl_wr_req\_      M4, M6    the strip
north        186    cxl_rd_rsp\_, cxl_wr_rsp\_      M5, M7    0.08 to 0.32 of the width
north        743    vfy\_                           M5, M7    0.32 to 0.78 of the width
east         1,073  mdp\_                           M4, M6    the strip
south        126    apb\_, scan\_                   M5, M7    x = 162.6 to 173.7 um
south        2      clk, rst_n                      M7        x = 0.400 and 0.656 um
===========  =====  ==============================  ========  ============================

The placement of the crypto engine north of the block, the DRAM scheduler east
of it and the transaction layer west and north of it follows from this
table. The APB and scan pins sit at the foot of the column channel between the
banks. The clock and reset pins sit at the south-west corner, each on the first
free M7 track after a reserved one, for the trunk that runs north along the
west edge.

2.3 Reserved M7 tracks
----------------------

One M7 track in four is reserved across the whole outline, at x = 0.016 +
0.256 m um for every m, and the block's layout carries them as routing
obstructions. The block's M7 power straps (0.16 um wide) stand between them.
The chip's own reserved tracks continue the block's when the block is placed
at an x origin that is a multiple of 0.256 um on a chip grid with the same
offset, and in the R0 or MX orientation.

3 Clocks and resets
===================

3.1 Clocks
----------

The following table gives the clocks that the block needs.

========  ==========  ========  ====================================================
clock     frequency   shift     notes
========  ==========  ========  ====================================================
clk       800 MHz     100 MHz   setup uncertainty 38 ps and hold 10 ps assumed
apb_pclk  100 MHz     100 MHz   asynchronous to clk, same uncertainty
========  ==========  ========  ====================================================

The block's trunk and trees start at its clock pin. On the global routes of
layout run top_route_latest the latest register is clocked 580.5 ps after the
pin at the slow corner and 382.7 ps at the fast one, against a limit of 595 ps,
with 22.3 ps of skew across the banks. The routed figure is not yet known. The
port budgets of section 6.1 count from the mean clock arrival at the block's
registers, so the chip's clock for the partners must be balanced against this
insertion. Both clocks must run whenever either reset is asserted.

3.2 Resets
----------

rst_n (core) and apb_presetn (APB) are active low. Each is asserted
asynchronously and released inside the block through a two-flop synchroniser
of its own clock, so the chip may release them at any time. Each must be held
low for at least 40 ns with both clocks running. The 40 ns cover the three
apb_pclk edges (30 ns) that the APB half takes to see a core reset and drop a
request in flight, so that the core never leaves reset with a stale request
pending. The APB half likewise drops a request within one apb_pclk edge of an
APB reset, and the core its acknowledge about four clk cycles later. Both
reset wires are timed to their synchronisers within one core period, and
removal is not checked.

The core reset drops cxl_rd_req_ready, cxl_wr_req_ready, cxl_rd_rsp_valid,
cxl_wr_rsp_valid, vfy_req_valid and mdp_req_valid at once, and the APB reset
drops apb_pready at once. After a core reset the block accepts requests again
after 256 to 310 clk cycles. The partners that share rst_n are given in
section 5.

4 Power
=======

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at the
slow corner. Its supply pins are its M9 straps, 1.6 um wide at a pitch of
20 um, which run over the whole outline. The chip's grid must feed them from
above or at their ends. The block's own static IR limit of 2% of the supply is
shared 1.5% by the top and 0.5% by each bank, measured from the M9 pins, so the
chip's drop to those pins is outside it. The SRAM macros alone draw about
167 mW at the typical corner (estimate). The logic's share comes from the
activity of the workload run, and no IR check has yet run on a routed
database of the top.

5 Partners
==========

5.1 Metadata scheduler
----------------------

The DRAM scheduler on the metadata port must keep the following rules.

- It returns at most one credit a cycle, and never more than the 8 that the
  block holds after reset. The block sends a request only with a credit in
  hand, and has no ready on the request.
- It answers every read exactly once, in any order, with the read's ID. The
  block takes every response in the cycle it is valid.
- It returns in every read the data of every write to that line that it took
  before the read. The block relies on this order to keep the tree
  consistent.
- It maps the regions of the Gittern-MTU interface specification, section
  6.1, to DRAM. Only the lines of installed pages need backing.
- It shares rst_n with the block and drops its outstanding reads, writes not
  yet performed and returned credits with it. The block restarts with 8
  credits.

5.2 Crypto engine
-----------------

The crypto engine on the verify port must answer every request taken exactly
once, in any order, at least one cycle after it was taken, with the request's
ID. It must compute the MAC over the line, level, index and parent counter as
the controller's integrity scheme defines it, and it must accept the 18 IDs of
the Gittern-MTU interface specification, section 2.4. The block takes every
response in the cycle it is valid. The engine shares rst_n with the block and
drops every outstanding request with it.

5.3 CXL transaction layer
-------------------------

The transaction layer keeps its tags unique among the outstanding requests of
one port, since the block answers out of order and does not check them. A core
reset discards every outstanding lookup without a response, so the layer must
discard its outstanding tags with rst_n. It must act on two statuses. A
response with reencrypt set asks for every line of the page to be rewritten,
and a write answered retry must be sent again later. The conflict-free latency
of 8 cycles holds only while the response ports' ready stays high (the
Gittern-MTU interface specification, section 4.4).

5.4 APB
-------

The APB master sees wait states on every access, because each access crosses
to the core clock and back, and it must accept pslverr. Every access fails
while the core is in reset or initialising.

6 Timing at the boundary
========================

6.1 Port budgets
----------------

The following table gives the delay that the block allows outside each port
group, from or to the mean clock arrival at its registers. The block's inputs
are timed with a BUFx4 driver and its outputs with a 10 fF load.

==========================  ====================  =====================
ports                       functional mode       shift mode
==========================  ====================  =====================
cxl\_                       500 ps                5 ns
vfy\_                       560 ps                5 ns
mdp\_                       625 ps                5 ns
apb\_                       5 ns (apb_pclk)       5 ns
scan_in, scan_out           half of their clock   5 ns
scan_en, scan_mode          held at 0             5 ns
rst_n, apb_presetn          1.25 ns to the        1.25 ns
                            synchronisers
==========================  ====================  =====================

6.2 Constraints
---------------

The block is signed off in two modes. In the functional mode scan_en and
scan_mode are 0. In the shift mode both are 1 and both clocks run at 10 ns.
The paths between the two clock domains end on synchronisers or on registers
qualified by a synchronised handshake, and they are bounded to one core period
with no hold check. The chip must treat clk and apb_pclk as asynchronous.

7 Scan
======

The block has 20 scan chains, all stitched in layout. The following table
lists them as stitched in the latest layout runs (bank_route_latest and
top_route_latest).

======  ========  ===============================  ==========
chains  clock     registers                        flops each
======  ========  ===============================  ==========
0-15    clk       chains 4b to 4b+3 in bank b      2,235
16-18   clk       top, core domain                 4,541 to 4,542
19      apb_pclk  top, APB domain                  86
======  ========  ===============================  ==========

scan_en selects the scan inputs of every flop. scan_mode holds both resets and
the bank resets inactive and opens every clock gate, so shifting never resets
a domain. The reset synchronisers and the bank reset registers are left out of
the chains. At 100 MHz the longest chain shifts in about 45 us. In functional
use the chip ties scan_en and scan_mode to 0. No test patterns have been
generated for the block, and its fault coverage is not known.

8 Software
==========

8.1 Start-up
------------

After a core reset the block answers every lookup with status uninitialised
until a tree is started. Software starts it as follows.

1. Wait until an APB read of STATUS completes without pslverr and shows bit 0
   (ready) set. Every access fails before that.
2. Write the key table in DRAM for the pages in use, 16 entries of 32 bits a
   line (the Gittern-MTU interface specification, section 6.2).
3. With CTRL.enable at 0, write each of the 16 root counters, ROOT_LO first
   and then ROOT_HI of the same root. Zero roots start a new tree, which needs
   no line in DRAM. Root writes fail while CTRL.enable is 1.
4. Set IRQ_ENABLE bit 0 to receive integrity events.
5. Set CTRL.enable.

Clearing CTRL.enable makes every later lookup answer uninitialised and drops
the verified tree lines that the block holds, so that new roots can be
written. It does not write back the dirty leaves that the banks hold, and a
core reset loses them. The roots read back while the block runs cover only the
leaves already written back, so the block offers no way to save a tree that
stays consistent across a reset.

8.2 Key table changes
---------------------

After software changes a key table entry (owner, key slot or valid bit), the
block may go on using the old entry until it is invalidated. For one page,
write the page index to KID_PAGE and 1 to KID_CMD. For many pages, write 2 to
KID_CMD, which clears every cached entry and holds the lookups of each bank for
256 cycles. Then poll STATUS bit 2 until it reads 0. From then on no lookup
uses the old entry. A KID_CMD write while an invalidation is busy fails with
pslverr and must be repeated.

8.3 Interrupts
--------------

apb_irq is a level, high while IRQ_STATUS bit 0 and IRQ_ENABLE bit 0 are both
set. The handler reads ERROR_LEAF, which holds the leaf of the latest event
only, and then writes 1 to IRQ_STATUS to clear it. An event in the same cycle
as the clear wins, and apb_irq stays high. Lookups of a failed leaf are
answered with status integrity error, and ERRORS counts them.

An event also comes from a write-back that failed on a verification or a
metadata read error. Such an event has no lookup response, so ERRORS does not
count it, and the registers do not otherwise tell it from a failed lookup.
After it the tree in DRAM may no longer match its counters, and software must
treat the tree as broken, reset the core and start a new tree.

9 Hand-off views
================

The following table lists the views of each level, which ``make handoff``
collects in ``build/handoff/LEVEL`` with their checksums. They come from the
layout runs bank_miss_buffers_2 and top_eco. The SRAM macros inside have
typical views only, which serve every corner.

==================  ==========================================================
view                both levels
==================  ==========================================================
netlist             final, scan-stitched, without filler, decap or tap cells
LEF abstract        from the routed database after the ECO
Liberty             slow, typical and fast, each written in a session of its
                    own from constraints without a driving cell
SPEF                the flow's extraction of the routed database (one set of
                    extraction rules serves every corner)
GDS                 the final stage's stream, filled, the top with the bank's
                    GDS merged in; the SRAMs stay empty cells
SDC                 the level's constraints and its functional and shift modes
==================  ==========================================================

10 Known limits
===============

The following table lists the limits that the chip team must plan around.

===============================================  ===========================================
limit                                            state
===============================================  ===========================================
top's size                                       55,156 cells of its own in sign-off, 3.5
                                                 times the plan; sign-off's cell check is open
clock insertion                                  537.1 ps at the slow corner against 595 ps
                                                 (flat timing of both routed levels)
SRAM timing                                      typical views with a 10% derate
no flush of dirty leaves                         a core reset loses them (section 8.1)
double error in a dirty counter tag              leaf lost without report, counters can be
                                                 used again (Gittern-MTU specification,
                                                 section 13)
abandoned write-back                             the tree must be rebuilt (section 8.3)
conflict-free latency                            8 cycles only while the response port's
                                                 ready stays high
scan                                             no patterns, coverage unknown
===============================================  ===========================================
