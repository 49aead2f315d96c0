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

2.1 Outline and placement
-------------------------

The block is a rectangle of 328.104 x 416.340 um (layout run
top_m8_gap). The four banks fill its south part as a 2x2 array with a
row channel of 11.88 um and a column channel of 11.772 um, and a strip of
105.6 um across the north side holds the top's logic and its six SRAMs. The
following table gives the banks' origins in um from the south-west corner of
the outline. The east column is mirrored, so every bank has its clock pin
next to the column channel.

========  ======  ================  ===========
bank      place   origin            orientation
========  ======  ================  ===========
u_bank_0  NW      0, 161.460        R0
u_bank_1  NE      169.938, 161.460  MY
u_bank_2  SW      0, 0.270          R0
u_bank_3  SE      169.938, 0.270    MY
========  ======  ================  ===========

The outline follows the netlists, and it is fixed only with the last layout
run before hand-off. The block routes signals on M2 to M7 and carries power
straps on M8 and M9 over its whole outline, so no chip wire can cross it.

The block must be placed in the R0 or MX orientation, at an x origin that
is a multiple of 0.256 um on a chip grid whose M7 tracks have the block's
offset (section 2.3). Its pins then face the partners as follows: the crypto
engine to the north, the DRAM scheduler to the east, the transaction layer
to the west and north, and the APB bus and the scan controller to the south.
MX swaps the north and south edges, and the partners must then be placed to
match.

2.2 Pins
--------

The following table gives the 2,282 signal pins by edge and layer, from the
routed database of layout run top_m8_gap. Positions are in um from the
south-west corner of the outline, along the edge.

===========  ===========================  =====  =====  =====  =====  =================
edge         ports                        M4     M5     M6     M7     stretch (um)
===========  ===========================  =====  =====  =====  =====  =================
west         cxl_rd_req\_, cxl_wr_req\_   87            65            y = 310.9 to 341.6
north        cxl_rd_rsp\_, cxl_wr_rsp\_          108           78     x = 36.2 to 78.4
north        vfy\_                               433           310    x = 142.1 to 255.9
east         mdp\_                        619           454           y = 317.3 to 402.1
south        apb\_, scan\_                       68            58     x = 158.7 to 169.4
south        clk                                               1      x = 0.400
south        rst_n                                             1      x = 0.656
===========  ===========================  =====  =====  =====  =====  =================

The request pins take y = 310.9 to 341.6 um of the west edge;
cxl_rd_req_addr[5:0], which the block ignores, sit at its foot (y = 311.2
to 311.5 um). The west and east pins lie within the strip, which starts at
y = 310.77 um. The APB and scan pins sit at the foot of the column channel
between the banks. The clock and reset pins sit at the south-west corner,
each on the first free M7 track after a reserved one, for the trunk that
runs north along the west edge.

2.3 Reserved M7 tracks
----------------------

One M7 track in four is reserved across the whole outline, at x = 0.016 +
0.256 m um for every m, and the block's layout carries them as routing
obstructions. The block's M7 power straps (0.16 um wide, section 4.1) stand
between them. The chip's own reserved tracks continue the block's when the
block is placed as section 2.1 gives. The handover report (section 9.2)
finds none of the block's 94,936 M7 shapes in a reserved track.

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

Both clocks must run whenever either reset is asserted.

3.2 Clock insertion
-------------------

The block's trunk and trees start at its clock pin. The following table
gives the clock arrival from the pin at each corner, from flat timing of
both levels' final netlists and extracted parasitics (``make flat-timing``
on layout runs bank_outline and top_m8_gap). The top's
parasitics are those of the open extractor that sign-off runs, which reads
the top's clock arrivals 8 to 11 ps later than the layout tool's extraction
of the same wires (top_slew_reroute). The last two rows are the
references of the port budgets. They are taken midway between early and
late arrival, as the constraints take them. The mean over the top's own
registers is the reference in the block's own timing and in its Liberty
views (section 6.1). Both rows come from ``make compare-views`` (section
6.3) on the same databases.

======================================  ========  ========  ========  ========
figure                                  slow      typical   fast      limit
======================================  ========  ========  ========  ========
latest register                         565.4 ps  445.0 ps  380.8 ps  595 ps
earliest register                       399.1 ps  318.4 ps  269.7 ps
mean over the top's own registers       498.1 ps  391.6 ps  333.8 ps
mean over every register, banks too     499.6 ps  385.7 ps  323.7 ps
======================================  ========  ========  ========  ========

The latest register is in a north bank, and at the slow corner it meets the
limit by 29.6 ps.

Each bank branch of the trunk ends in a chain of buffers after its trunk
buffer (one BUFx6f for the north banks, two BUFx4 for the south banks),
sized on the extracted wires and given their threshold flavours on the final
wires so that the banks' registers see the clock about when the strip's
registers do, but no later than the insertion limit allows. The following table gives
the latency that each bank sees, at its clock pin and as the mean over its
registers, at the same corners.

========  ======  ===================================  ===================================
bank      place   clock pin (slow, typical, fast)      registers (slow, typical, fast)
========  ======  ===================================  ===================================
u_bank_0  NW      285.7, 231.0, 201.5 ps               536.3, 415.6, 349.6 ps
u_bank_1  NE      286.8, 232.1, 202.5 ps               537.5, 416.9, 350.8 ps
u_bank_2  SW      282.7, 218.0, 183.8 ps               537.1, 405.2, 333.7 ps
u_bank_3  SE      281.5, 216.9, 182.7 ps               535.8, 404.0, 332.4 ps
========  ======  ===================================  ===================================

The following table gives the balance figures of the same runs. Register
means here are taken at late arrival, as flat timing reports them.

======================================  ========  ========  ========  ========
figure                                  slow      typical   fast      limit
======================================  ========  ========  ========  ========
spread of the banks' clock pins         5.3 ps    15.1 ps   19.7 ps   100 ps
spread over all bank registers          88.4 ps   77.2 ps   70.2 ps   100 ps
top's register mean less the banks'     -3.6 ps   +7.9 ps   +14.6 ps
worst clock pin slew                    65.0 ps   43.4 ps   32.0 ps   60 ps
======================================  ========  ========  ========  ========

The south banks' pins are reached about 4 ps before the north banks' at the
slow corner, where the south pins' slower edge (63 against 42 ps on the
ECO's extraction) makes up the difference inside the banks, and inside a bank the SRAM clock pins lead
the flip-flops, through buffer chains sized for the SRAMs' 25 fF clock pins,
so that a bank's registers span about 87 ps. Together they put the spread
over all bank registers at 88.4 ps at the slow corner, against its limit of
100 ps. The chains aim the banks' registers at the strip's within the
insertion limit, and the strip's registers come from 4 ps before to 15 ps
after the banks' on average. The chip's clock for the partners must be balanced against the mean
insertion, because the port budgets count from it. The clock slew limit
applies at the typical corner, where the worst clock pin (a node tag SRAM)
sees 43.4 ps.

3.3 Resets
----------

The following table gives the resets. Both are active low, asserted
asynchronously and released inside the block through a two-flop
synchroniser of their own clock, so the chip may release them at any time.

===========  ========  ===========  ==========================================
reset        clock     held low     clears
===========  ========  ===========  ==========================================
rst_n        clk       40 ns        the core domain, the banks and the core
                                    half of the APB crossing, with every
                                    cached entry, dirty leaf and root counter
apb_presetn  apb_pclk  40 ns        the APB half of the crossing only
===========  ========  ===========  ==========================================

Each minimum holds with both clocks running. The 40 ns cover the three
apb_pclk edges (30 ns) that the APB half takes to see a core reset and drop
a request in flight, so that the core never leaves reset with a stale
request pending. The APB half likewise drops a request within one apb_pclk
edge of an APB reset, and the core its acknowledge about four clk cycles
later. Both reset wires are timed to their synchronisers within one core
period, and removal is not checked.

The core reset drops cxl_rd_req_ready, cxl_wr_req_ready, cxl_rd_rsp_valid,
cxl_wr_rsp_valid, vfy_req_valid and mdp_req_valid at once, and the APB reset
drops apb_pready at once. After a core reset the block accepts requests again
after 256 to 310 clk cycles. The partners that share rst_n are given in
section 5.

4 Power
=======

4.1 Supply pins
---------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at
the slow corner. Its supply pins are its M9 straps, 1.6 um wide at a pitch
of 20 um, which run north to south over the whole outline (y = 0.261 to
415.809 um). The VDD straps are centred at x = 15 + 20 k um (16 straps) and
the VSS straps at x = 5 + 20 k um (17 straps).

The following table gives the grid below the pins, from layout run
top_m8_gap. Pitches are those of one net, and VDD and VSS alternate.

======  ===========  ==========  ===========  ==========================================
layer   direction    width um    pitch um     extent
======  ===========  ==========  ===========  ==========================================
M9      north-south  1.6         20           the whole outline, the supply pins
M8      east-west    1.6         5.2          the whole outline, to the east and west
                                              edges (80 VSS and 79 VDD straps, the
                                              lowest at y = 1.735 um)
M7      north-south  0.16        2.56         outside the banks
M7      north-south  0.16        10.24        over the banks, down to their M6 supply
                                              pins
M7      north-south  0.16        2.048        within 10.24 um of each bank's side
                                              edges and over the south banks' key
                                              cache SRAMs, down to the banks' M6
                                              supply pins
M6      east-west    0.288       5.4          outside the banks
======  ===========  ==========  ===========  ==========================================

The block's drop (section 4.2) is measured with every M9 strap held at the
supply along its whole length, as sign-off's drop analysis feeds it, and the
new grid keeps M9 at 20 um for that reason. The chip's grid must therefore
join every M9 strap along its length from the layer above. A strap fed only
at its north and south ends adds the drop along its 417 um, which is not in
the block's share.

4.2 IR drop
-----------

The block's static IR drop limit is 2% of the supply per rail, measured from
its M9 pins, so the chip's drop to those pins is outside it. The following
table gives the share of each level and its worst drop, at the typical
corner (0.7 V) on the workload's activity. The bank and top rows are
sign-off's drop analysis on layout runs bank_outline and top_m8_gap, and
the bank pins row the project's own check on the same layouts.

=========  =======  =========  =========================================  ========
level      share    limit      measured                                   verdict
=========  =======  =========  =========================================  ========
bank       0.5 %    3.5 mV     0.420 % VDD (2.94 mV), sign-off            pass
top        1.5 %    10.5 mV    1.062 % VDD (7.43 mV), sign-off            pass
bank pins  1.5 %    10.5 mV    1.099 % VDD (7.69 mV), own check           pass
block      2 %      14 mV      1.52 %, bank pins and bank added           estimate
=========  =======  =========  =========================================  ========

The top's grid was redrawn for layout run top_grid_chains, after the former
grid dropped 2.43% (VDD) and 2.88% (VSS) at the node tag SRAMs in layout
run top_eco (the Gittern-MTU specification, section 11.1). The worst drop of
the top is at the node tag SRAMs, and that of the bank at a counter tag
SRAM. Sign-off's drop analysis takes the banks' supply pins as ideal at the
top, so the drop from the top's M9 pins to the banks' supply pins is
measured by the project's own check (``make bank-supply-drop``), which maps
each bank's workload power onto its strap crossings and solves the top's
grid. It finds 7.69 mV on VDD at the west banks' west edge and 6.63 mV on
VSS at the north banks' lowest M6 strap, which the M8 straps are offset to
keep clear of (the Gittern-MTU specification, section 11.1). The block's
figure adds the bank's own drop to it. The SRAM macros alone draw about 167 mW at the typical corner
(estimate). The own check's power map gives 64.4 mW for a bank and
309.2 mW for the block, banks included, on the workload.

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
ID. It must compute the MAC of a leaf over its whole line and the MAC of a
node over bits 447:0 of its line, each with the line's level, index and
parent counter, as the controller's integrity scheme defines it. Bits
511:448 of a node hold its MAC and must be left out, since a node is signed
with its old MAC there. The engine must accept the 18 IDs of the Gittern-MTU
interface specification, section 2.4. The block takes every response in the
cycle it is valid. The engine shares rst_n with the block and drops every
outstanding request with it.

5.3 CXL transaction layer
-------------------------

The transaction layer keeps its tags unique among the outstanding requests of
one port, since the block answers out of order and does not check them. A core
reset discards every outstanding lookup without a response, so the layer must
discard its outstanding tags with rst_n. It must act on two statuses. A
response with reencrypt set asks for every line of the page to be rewritten,
and a write answered retry must be sent again later. A rewrite that is not
answered ok must be sent again too, with the page's owner unchanged, because
the bank's re-encryption entry stays busy until all 64 lines are rewritten
and every overflowing write of the bank gets retry meanwhile. The
conflict-free latency of 8 cycles holds only under the conditions of the
Gittern-MTU interface specification, section 4.4, among them that the
response ports' ready stays high and that the request does not follow a
write into a bank whose write buffer is full.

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
group, from or to the mean clock arrival at its registers (section 3.2). On
layout runs bank_outline and top_m8_gap that arrival was 498.1 ps at
the slow corner, 391.6 ps at the typical corner and 333.8 ps at the fast
corner (``make compare-views``).
The block's inputs are timed with a BUFx4 driver and its outputs with a
10 fF load.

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

The constraints set the port budgets through the procedure
``at_mean_arrival``, which returns the clock and the register clock pin whose
arrival lies nearest the mean. The sign-off environment supplies it, and a
chip flow that reads the block's SDC must supply its own.

6.3 Bank views against flat timing
----------------------------------

The top is timed through the bank's Liberty view, so its own timing and its
views leave out the paths inside the banks. ``make compare-views`` times the
top at each corner twice in the functional mode, once through the bank's
Liberty of that corner and once flat with the bank's netlist, both on the
same parasitics. The figures of this section come from layout runs
bank_outline and top_m8_gap. The following table gives the worst
slack of each view and the difference, flat minus Liberty.

=======  ========  ========  =======  ========  ========  =======  =========
corner   setup     setup     diff     hold      hold      diff     port
         Liberty   flat                Liberty   flat               reference
=======  ========  ========  =======  ========  ========  =======  =========
slow     +11.5     +11.5     +0.0     +38.2     +36.0     -2.2     +1.5
typical  +205.0    +180.4    -24.6    +22.3     +22.3     +0.0     -5.9
fast     +268.5    +251.1    -17.4    +10.8     +10.4     -0.4     -10.1
=======  ========  ========  =======  ========  ========  =======  =========

All figures are in ps. The mean arrival over every register lies 1.5 ps
after the mean over the top's own registers at the slow corner and 5.9 and
10.1 ps before it at the typical and fast corners (last column), since the
banks' registers come before the strip's there (section 3.2). The worst
setup endpoint at the slow corner is the same in both views, a write-back
register (u_tree.u_writeback.new_counter[53]). At the typical and fast
corners it is the scan output scan_out[18] in both views, which flat timing
reads 24.6 and 17.4 ps lower; that difference was not traced further. The
worst hold endpoints are scan inputs in both views at every corner, of the
top's registers through the Liberty view and of the banks' registers flat.
Every figure passes in both views.

The following table gives the paths that cross the bank boundary. Into a
bank the Liberty view ends on the bank's pin and the flat one on its
register, so only the worst slack is compared. Out of a bank both views end
on the same 3,120 registers and clock gates of the top for each bank, and
the arrival and slack differences are taken endpoint by endpoint over all
12,480 of them.

=======  =====  ==========  ==========  ===========================  ==============
corner   check  into banks  out of      arrival difference           slack
                            banks       min, mean, max               difference
=======  =====  ==========  ==========  ===========================  ==============
slow     setup  -0.4        +1.3        -14.6, -0.9, +13.7           +0.3 to +2.4
slow     hold   +0.3        -0.9        -1.7, -0.6, +17.0            -1.7 to +0.2
typical  setup  -0.5        +0.9        -10.5, -1.0, +8.4            +0.2 to +2.4
typical  hold   +0.2        -0.7        -1.9, -0.6, +12.9            -1.9 to +0.7
fast     setup  -0.5        +0.7        -7.8, -0.8, +6.6             +0.1 to +1.8
fast     hold   +0.3        -0.7        -8.3, -0.5, +11.6            -1.8 to +0.7
=======  =====  ==========  ==========  ===========================  ==============

Through the boundary the Liberty view is within 1.3 ps of flat timing in
worst slack at every corner. Where an arrival differs by more than a few ps,
the required time moves with it, and no slack differs by more than 2.4 ps.
The following table gives the worst setup endpoint out of each bank at the
slow corner.

========  =========================================================  =========  =========  ========
bank      endpoint                                                   arrival    arrival    slack
                                                                     Liberty    flat       diff
========  =========================================================  =========  =========  ========
u_bank_0  u_rsp_merge.slot_fields_q[219]                            1,426.2    1,425.0    +1.1
u_bank_1  u_rsp_merge.g_out[0].fields_q[39]                          1,537.9    1,537.0    +0.8
u_bank_2  u_tree.u_writeback.g_buffer[0].g_half[0].half_data[72]     1,585.5    1,584.3    +1.3
u_bank_3  u_rsp_merge.g_out[1].u_out_gate.u_icg/ENA                  1,429.7    1,429.1    +0.6
========  =========================================================  =========  =========  ========

The worst of them, from u_bank_2 into a write-back buffer of the tree
unit, has +93.6 ps in the Liberty view and +94.9 ps flat.

7 Scan
======

The block has 20 scan chains, all stitched in layout. The following table
lists them as stitched in layout runs bank_outline and top_m8_gap.

======  ========  ===============================  ==============
chains  clock     registers                        flops each
======  ========  ===============================  ==============
0-15    clk       chains 4b to 4b+3 in bank b      1,946 to 1,947
16-18   clk       top, core domain                 4,593
19      apb_pclk  top, APB domain                  86
======  ========  ===============================  ==============

scan_en selects the scan inputs of every flop. scan_mode holds both resets and
the bank resets inactive and opens every clock gate, so shifting never resets
a domain. The reset synchronisers and the bank reset registers are left out of
the chains, and so are the spare flops (section 10). At 100 MHz the longest
chain shifts in about 46 us. In functional
use the chip ties scan_en and scan_mode to 0. No test patterns have been
generated for the block, and its fault coverage is not known.

8 Software
==========

8.1 Start-up
------------

After a core reset the block answers every lookup with status uninitialised
until a tree is started. The chip and software start it as follows.

1. With clk and apb_pclk running, hold rst_n and apb_presetn low for at
   least 40 ns, then release them in any order.
2. The banks sweep their tags. The request ready outputs rise 256 to 310
   clk cycles after the release of rst_n, and STATUS bit 0 (ready) then
   reads 1. Every APB access fails with pslverr before that.
3. Wait until an APB read of STATUS completes without pslverr and shows
   bit 0 set.
4. Write the key table in DRAM for the pages in use, 16 entries of 32 bits a
   line (the Gittern-MTU interface specification, section 6.2).
5. With CTRL.enable at 0, write each of the 16 root counters, ROOT_LO first
   and then ROOT_HI of the same root. Zero roots start a new tree, which needs
   no line in DRAM. Root writes fail with pslverr while CTRL.enable is 1 or
   STATUS bit 1 (tree idle) is 0.
6. Set IRQ_ENABLE bit 0 to receive integrity events.
7. Set CTRL.enable.

The key table lives in DRAM and may equally be written before the reset is
released. A tree is started again without a core reset in the same way:
clear CTRL.enable, read STATUS until bit 1 is 1, write all 16 roots and set
CTRL.enable. The ROOT_HI write that completes the 16 roots makes every bank
drop its leaves, key entries and re-encryption entry, and completes about
262 clk cycles later than other accesses (the Gittern-MTU interface
specification, section 7.3). Clearing CTRL.enable makes every later lookup
answer uninitialised and drops the verified tree lines that the block
holds. Neither writes back the dirty leaves that the banks hold, and a core
reset loses them too. The roots read back while the block runs
cover only the leaves already written back, so the block offers no way to
save a tree that stays consistent across a reset.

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

A leaf that a bank loses to a double error in its counter tag raises no
event (the Gittern-MTU interface specification, section 6.6). Its lookups
are answered with status integrity error and counted in ERRORS, while
IRQ_STATUS and ERROR_LEAF stay as they are. Software that sees an integrity
error response which no event explains must likewise treat the tree as
broken.

9 Hand-off views
================

9.1 Views
---------

The following table lists the views of each level, which ``make handoff``
collects in ``build/handoff/LEVEL`` with their checksums (``SHA256SUMS``).
They come from layout runs bank_outline and top_m8_gap. The SRAM macros
inside have typical views only, which serve every corner.

==================  ==================================  ==================================
view                files                               contents
==================  ==================================  ==================================
routed database     LEVEL.odb                           the final stage's database, with
                                                        filler
GDS                 LEVEL.gds                           the final stage's stream, the top
                                                        with the bank's GDS merged in; the
                                                        SRAMs stay empty cells
LEF abstract        LEVEL.lef                           from the routed database after the
                                                        ECO
Liberty             LEVEL_slow.lib, LEVEL_typical.lib,  each written in a session of its
                    LEVEL_fast.lib                      own, from the level's constraints
                                                        without driving cells
netlist             LEVEL.v                             final, scan-stitched, without
                                                        filler, decap or tap cells
SPEF                LEVEL_slow.spef,                    one extraction of the routed
                    LEVEL_typical.spef,                 database under each corner's name
                    LEVEL_fast.spef
SDC                 LEVEL.sdc, LEVEL_func.sdc,          the level's constraints and its
                    LEVEL_shift.sdc                     functional and shift modes
==================  ==================================  ==================================

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction, linked under three names, and their checksums are
equal. Corner differences in wire delay are therefore not modelled, and only
the cells' views differ by corner. The SDC files need the procedure of
section 6.2.

9.2 Handover report
-------------------

``make handover`` checks the routed database of each level for the product
line's manufacturability rules (the Gittern-MTU specification, section
12.2) and fails if a rule is broken or the report lacks a section. The
following table gives its result on the hand-off databases (layout runs
bank_outline and top_m8_gap).

==================  =================================  =================================
section             mtu_bank                           mtu_top
==================  =================================  =================================
trunk layers        96 trunk nets, none off M5-M6      240 trunk nets, none off M6-M7
padding             7,775 wide cells, all padded       17,242 wide cells, all padded
reserved M7 tracks  no M7 shape                        85,331 M7 shapes, none in a
                                                       reserved track
verdict             pass                               pass
==================  =================================  =================================

A clock wire that steps off its trunk layers beside a grid via stack is
routed again by the trunk route stage of the layout around an obstruction
at the step. At the top the nets that stepped lose the tree's double
spacing. The bank's flow runs one round of the stage.

10 Spare cells
==============

Both levels carry spare cells for metal-only changes. A spare group holds
two INVx2, two NAND2x1, two NOR2x1, two BUFx2 and one DFFHQNx1 (RVT), and a
TIELO cell of its own that holds every gate input and the flop's D input
low. The groups stand at the points of a grid of about 30 um over the core
that lie at least 2 um clear of every macro. The following table gives the
spare cells of each level in layout runs bank_outline and
top_m8_gap.

=========  ======  =====  =============================================
level      groups  cells  where
=========  ======  =====  =============================================
mtu_bank   15      150    over the bank's core, clear of its SRAMs, in
                          each of the four banks
mtu_top    22      220    the strip's logic: 11 groups in its lower
                          band, 8 in its upper band and 3 beside the
                          SRAM row at its west and east ends
=========  ======  =====  =============================================

The block thus holds 820 spare cells in 82 groups. The spare flops are
clocked by clk and join the clock tree of their level, so a change that
uses one needs no new clock wire. They are not on a scan chain. Gates, ties
and tie nets are kept from repair, and the spare cells count in the
utilisation of each level. The hand-off netlists name the cells of group G
spare_G_0 to spare_G_7, the flop spare_G_flop_8 and the tie spare_G_tie,
which drives the net spare_G_low. A change that uses a spare cell cuts its
inputs from that net on metal only.

11 Known limits and weaknesses
==============================

The following table lists the limits that the chip team must plan around.

===============================================  ===========================================
limit                                            state
===============================================  ===========================================
setup margin of the top                          +11.5 ps at the slow corner in flat timing,
                                                 into a write-back register
clock insertion                                  565.4 ps at the slow corner against 595 ps,
                                                 set by a north bank's latest register
SRAM timing                                      typical views with a 10% derate
conflict-free latency                            8 cycles only while the response port's
                                                 ready stays high and the bank's write
                                                 buffer has room (the Gittern-MTU
                                                 interface specification, section 4.4)
scan                                             no patterns, coverage unknown
===============================================  ===========================================

Flat hold at the fast corner passes with +10.4 ps, into a scan input of a
bank's response queue (layout run top_m8_gap). The slew of long nets across a north bank, which reached
1.13 ns at 131 pins on layout run top_grid_chains, is within the limit at
every pin since the ECO judges it on sign-off's extractor (layout run
top_open_extraction), and the spread over all bank registers is 88.4 ps at
the slow corner against its limit of 100 ps.

The following table lists the weaknesses of the design as built, from the
Gittern-MTU specification, section 13. The double errors in the counter tags
are checked by the testbench's integrity run, and the others by no test.

=================================================  ===================================================
weakness                                           effect
=================================================  ===================================================
double error in the counter tag of a dirty leaf    the leaf and the counters that it handed out since
                                                   its last write-back are lost; its set takes no leaf
                                                   until a core reset or a new tree, and every miss
                                                   there is answered integrity error, pages that were
                                                   never lost included (section 8.3)
double error in the counter tag of a leaf that a   the buffer's requests not yet answered get
miss buffer holds for its replay                   integrity error, also when the leaf was clean
no interrupt for a lost leaf                       IRQ_STATUS and ERROR_LEAF stay unchanged; software
                                                   sees the response status and ERRORS only
triple error in a counter tag word                 can read as a valid tag of another page
no scrubbing of the SECDED tags                    a corrected single error stays in the macro, and
                                                   a second upset in the word makes a double error
abandoned write-back (verify failure or read       the tree in DRAM no longer matches its counters;
error during a write-back)                         software must start a new tree (section 8.3)
page key invalidation                              clears both ways of the page's set, so another
                                                   page's entry is read again (cost only)
write-backs one at a time                          a run of dirty evictions is bounded by the
                                                   metadata and verify ports
no flush of dirty leaves                           a core reset loses them (section 8.1)
walks 8 to 15 idle with two miss buffers a bank    half of the walk registers never start and cost
                                                   area only
same-page request with both miss buffers busy      waits like a request for a new page, so a burst
                                                   over a cold page stalls behind a second miss; once
                                                   the page's buffer has been freed, a waiting
                                                   request whose leaf is missing reads the leaf
                                                   again, which can pass where it failed for the
                                                   merged requests
=================================================  ===================================================
