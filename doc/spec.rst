=====================================================
Gittern-MTU specification
=====================================================

1 Design
========

Gittern-MTU is the key and counter translation unit of the CXL memory-expansion
controller. For every 64-byte line that the CXL.mem transaction layer reads or
writes, it returns the tenant's key slot and the line's encryption counter to
the inline AES-XTS engine. Keys come from a key table in DRAM. Counters are
split counters held in the leaves of an 8-ary integrity tree in DRAM, which the
unit fetches, verifies, updates and writes back through a metadata port to the
DRAM scheduler and a verify port to the crypto engine.

The unit is built in ASAP7 for 800 MHz (1.25 ns) at the slow corner. It has two
levels. The bank partition ``mtu_bank`` is hardened once and placed four times,
and the top level ``mtu_top`` holds the request queues, the crossbar, the
response merge, the tree unit, the port logic and the APB registers. The planned
size is 4 x 24,000 + 16,000 = 112,000 placed cells and 46 SRAM macros.

Memory is interleaved over the banks by 4 KB page (bank = address[13:12]). A
page's key entry and its leaf counter line live in one bank, where all requests
to its lines meet. What is seen at the ports and registers is given in the
Gittern-MTU interface specification, and this document does not repeat it.
Figures marked *estimate* rest on the typical-only Liberty views of the SRAM
macros or on counts made before layout. They are replaced by measured figures in
the run records as the runs are made.

2 Units and sizes
=================

The following table lists the units, their level and their planned size in
placed cells.

======================  =====  ======================================================  ======
unit                    level  function                                                 cells
======================  =====  ======================================================  ======
request queues          top    two 4-entry queues (read, write)                         1,500
crossbar                top    2x4, oldest request first per bank, read first           1,500
response merge          top    per port, conflict-free hits first, response slots       1,500
walker                  top    16 walks, ancestor match, fetch, verify, fill            3,000
node cache              top    2-way, 64 sets, landing store for fetched lines          2,500
write-back buffers      top    two dirty leaves on their way to DRAM                    1,500
root counters           top    16 x 56-bit registers                                    1,500
metadata, verify ports  top    credit-based DRAM queue, 512-bit data registers          2,500
APB registers           top    register file, crossing to the core clock                1,000
lookup pipeline         bank   key-ID and counter lookup, minor bump, response          6,500
key-ID cache            bank   2-way x 256 sets, SECDED, LRU in registers               2,500
counter cache           bank   4-way x 32 sets, PLRU, dirty bits, re-encryption entry   5,000
miss buffers            bank   MISS_BUFFERS lines and a pool of 16 request slots       10,000
======================  =====  ======================================================  ======

MISS_BUFFERS is the area lever of the bank. It is planned at 4 and may be set
between 2 and 6. One buffer with its 512-bit line, fill and bump multiplexers
and control is about 2,000 cells (estimate), and the range moves the bank by
about 4,000 cells either way. It is set at the first synthesis to bring the bank
nearest 24,000 cells and checked against the placed count after the first clock
tree and hold repair, because hold buffers on the SRAM inputs (about 1,400 per
bank) can add as many cells as one buffer.

The top's registers alone come to about 10,600 flops (estimate): 16 walks of
about 160 bits, 16 response slots of 93 bits, two write-back buffers of about
540 bits, the 512-bit metadata and verify data registers, the fill registers
toward the banks and the root counters. The top is therefore expected nearer
25,000 cells than 16,000. Section 9.2 shows that the strip holds that count.

3 Memories
==========

3.1 Macros
----------

Each SRAM is an ASAP7 fakeram behind a project wrapper, one wrapper per macro
type. The wrappers carry their own simulation models, because fakeram7_64x256
and fakeram7_64x28 ship none and the other shipped models OR a write into the
array, which leaves X in a word that was X before. A read returns the word in
the cycle after the enable, a write replaces the whole word (the macros have no
write mask), and the output holds while the enable is low. The following table
lists the macros.

===============  ===============  ====  ===  ===================  ========
memory           macro            bank  top  word address         bits
===============  ===============  ====  ===  ===================  ========
key-ID cache     fakeram_256x64   2          set page[9:2]        45 of 64
counter data     fakeram7_64x256  4          {set, way[0]}        256
counter tags     fakeram_32x46    4          set page[6:2]        28 of 46
node data        fakeram7_64x256        4    set index[5:0]       256
node tags        fakeram7_64x28         2    set index[5:0]       26 of 28
===============  ===============  ====  ===  ===================  ========

That is 10 macros a bank and 6 at the top, 46 in all. The counter cache holds
128 leaves a bank (512 pages, 2 MB of data in all four banks) and the key-ID
cache 512 entries a bank (8 MB in all).

3.2 Organisation
----------------

The key-ID cache has one way per fakeram_256x64. Page bits 1:0 select the bank,
so a bank's set is page[9:2] and its tag page[27:10]. The following table gives
the word, whose 38 data bits are covered by a SECDED code of six Hamming bits
and an overall parity bit. A double error reads as an invalid entry. The owner, key slot and valid bit are kept as the key table
entry holds them. A page whose table entry is not valid can therefore hit and be
answered with key fault.

==============  =====  ==============================================
field           bits   contents
==============  =====  ==============================================
valid           0      the way holds an entry
entry valid     1      valid bit of the key table entry
owner           13:2   owner tenant from the key table entry
key slot        19:14  key slot from the key table entry
tag             37:20  page[27:10]
check           43:38  Hamming check bits over bits 37:0
parity          44     overall parity
unused          63:45
==============  =====  ==============================================

The counter cache keeps its data in two macro pairs. Macros 0 and 1 hold halves
0 and 1 of ways 0 and 1, macros 2 and 3 those of ways 2 and 3, and the word
address is {set, way[0]}. A line is therefore read or written in one cycle from
one pair, selected by way[1]. Leaf half h holds bits 32h+31 to 32h of the major
and minors 32h to 32h+31 (the Gittern-MTU interface specification, section 6.2).
A minor thus lies within one macro, and a minor bump rewrites one 256-bit word.
The tags have one way per fakeram_32x46, with set page[6:2]. The following table
gives the tag word. The dirty bits are kept in registers beside the PLRU bits,
so a write hit never rewrites a tag.

==============  =====  ==============================================
field           bits   contents
==============  =====  ==============================================
valid           0      the way holds a leaf
tag             21:1   page[27:7]
check           26:22  Hamming check bits over bits 21:0
parity          27     overall parity
unused          45:28
==============  =====  ==============================================

The node cache keeps way 0 in node data macros 0 and 1 (halves 0 and 1) and way
1 in macros 2 and 3, at word address set. A line is again one word of one pair.
A line's set is bits 5:0 of its index at its own level and its tag bits 24:6.
The index of a level-k node is page >> 3k, and the leaf-MAC line of a page has
the index of its L1 node. A page's leaf-MAC line and L1 node therefore fall in
one set (page[8:3]). The following table gives the node tag word, one way per
fakeram7_64x28.

==============  ====  ==============================================
field           bits  contents
==============  ====  ==============================================
kind            4     leaf, leaf MAC, or node L1 to L8 (region code)
tag             19    index[24:6]
state           2     invalid, pending, valid, locked
parity          1     over the 25 bits above
spare           2
==============  ====  ==============================================

A leaf lands in the node cache only while its walk owns the way, and it is not
looked up there. The 19-bit tag need not cover leaf index bits 27:25.

3.3 Initialisation
------------------

Valid bits live in the tag words, and each cache clears its tags after the core
reset. The key-ID sweep takes 256 cycles, the node tags 64 and the counter tags
32, in parallel. With one cycle for the bank reset register and about three for
the ready registers, requests are accepted about 260 cycles after the release,
inside the 300 cycles that the Gittern-MTU interface specification, section 7.1,
allows.

4 Lookup pipeline
=================

4.1 Stages and latency
----------------------

A request accepted in cycle t and hitting without a bank conflict is answered in
cycle t+7. The following table gives the registers and SRAMs that it reaches at
each clock edge after acceptance and the logic in the cycle before.

====  =====  ==============================  ===============================================
edge  level  captured at the edge            logic in the cycle before
====  =====  ==============================  ===============================================
1     top    request queue entry             port input
2     top    crossbar output register        crossbar choice, oldest first, read first
3     bank   bank port register              wire from the strip
4     bank   key-ID and counter tag SRAMs    set index
5     bank   counter data pair               tag compare, way select, pair enable, address
6     bank   bank response register          minor select, bump, key check, re-encryption
7     top    port output register            wire to the strip, response merge
====  =====  ==============================  ===============================================

The count is 7 against the limit of 8, so one cycle is left for the response
merge or a later change. Both ends of the bank boundary are registered (section
7). The wires between the strip and the banks thus have the cycles before edges
3 and 7 to themselves.

A write hit bumps the minor before edge 6 and puts the bumped line into a
one-line write buffer. The buffer is written into the data pair in a cycle in
which the pair is not read, and later reads of that line are served from the
buffer. With the bank's load at half its capacity (section 4.4) about half of
the cycles are free for it.

4.2 Tag-compare cycle
---------------------

The cycle before edge 5 starts at the tag SRAM's clock and ends at the data
SRAM's inputs. The following table gives its budget at the slow corner.

==========================================================  ======  =========
item                                                        ps      basis
==========================================================  ======  =========
clock period                                                1,250
setup uncertainty                                           -38
OCV, 5% of the data path and of the clock's divergent part  -45     estimate
tag SRAM clock to output, 218 ps with the 10% macro derate  -240    estimate
SECDED syndrome and correction (about 7 levels)             -230    estimate
compare, way select, pair enable and address (9 levels)     -300    estimate
wire from the tag macros to the four data macros            -50     estimate
data SRAM setup, 50 ps with the 10% macro derate            -55     estimate
margin                                                      292     estimate
==========================================================  ======  =========

After the compare only way[1] (the pair's enable) and way[0] (the address bit)
remain to be driven. The tag is corrected before it is compared, which puts
about 16 gate levels (530 ps) between the SRAMs, more than the 400 ps first
budgeted for this logic. If placed timing needs it, the compare can take the tag as read
and leave the correction to the next cycle. The SRAMs are clocked a few tens of
ps early to save hold buffers. Both ends of this path are SRAMs, and the offset
cancels. The margin covers a slow-corner clock-to-output of up to about 530 ps,
2.4 times the typical view's 218 ps, which bounds the uncertainty of the
typical-only SRAM views.

4.3 Response merge
------------------

Each port's merge gives priority to a response whose request met no bank
conflict (rsp_fixed). At most one such response reaches a port in a cycle,
because a port accepts at most one request a cycle and conflict-free hits have a
fixed latency. Other responses (miss answers, conflicted hits) take the cycles
left free. A conflicted request leaves the output cycle of its acceptance free.
Free cycles therefore come as often as delayed responses. The top holds 4
response slots a bank, and a bank without a response credit keeps its responses
in its response queue.

4.4 Throughput
--------------

Each port accepts at most one request a cycle, so the unit can take 2 lookups a
cycle, and the four banks can take 4. On a stream spread evenly over the banks
each bank sees 0, 1 or 2 new requests a cycle with probabilities 9/16, 6/16 and
1/16, a load of 0.5 of its capacity. A request waits only behind another request
for its bank, because each port queue offers its oldest request for each bank. A
write meets a same-cycle read for its bank with probability 1/4, and delayed
requests delay a few more. About one request in five meets a conflict
(estimate). Such a request waits one or two cycles, and a queue fills only when
four requests of one port wait together. The sustained rate is therefore close
to 2 lookups a cycle, and the required 1.5 (1.2 G lookups/s, above the link's
1 G lines/s) has about 25% of margin for fills, write-buffer cycles and
same-bank bursts. test=workload measures it.

5 Misses and counter updates
============================

5.1 Miss buffers
----------------

A lookup that misses its key entry or its leaf allocates a miss buffer, and
later requests to the same page merge into that buffer through a pool of 16
request slots a bank. A same-page request never allocates a second buffer. When
the pool or the buffers are full, the bank stops returning request credits, so
the crossbar stops sending to it, and requests to other banks go on. Hits go on
under misses, and the merged requests are performed in acceptance order when the
line arrives. A burst over a cold page takes one buffer, and the bank stops
accepting after 16 merged requests until the leaf arrives.

Each buffer holds the 512-bit line that its fill brings. At the planned 4
buffers a bank, the 16 walks of the tree unit cover all leaf misses in flight.
At 5 or 6, a leaf miss may wait for a free walk.

5.2 Re-encryption entry
-----------------------

Each bank has one re-encryption entry, which holds the page, the old 64-bit
major, the old 64 minors and a 64-bit map of the lines already rewritten, about
600 bits. A write whose minor overflows takes the entry if it is free and
otherwise gets retry, whether its page is the one under re-encryption or another
(the Gittern-MTU interface specification, section 5.3). The entry is looked up
before edge 6, beside the minor select.

6 Tree unit
===========

6.1 Walks and ancestor match
----------------------------

The tree unit keeps 16 walks, one per leaf miss in flight. The level-k ancestor
of leaf p is node p >> 3k, so two leaves share their level-k ancestor exactly
when their indices agree in bits 27 down to 3k. Leaves 7 and 8 differ in bit 3
and share no L1 node, and leaves 0 and 63 share their L2 node but not their L1
node. L8 nodes are indexed by bits 27:24, and the 16 root counters are
their parents.

A new leaf miss is compared with all walks in flight by an XOR of bits 27:3 and
a zero test of each 3-bit group (bits 27:24 for L8), which gives the deepest
shared level in one cycle. The new walk then waits for a shared ancestor that
another walk is still bringing in, rather than fetching it a second time.

6.2 Node cache as landing store
-------------------------------

A metadata read is issued only once a node-cache way has been reserved for it,
and each fetched line is written there in the pending state, which no lookup,
bump or other walk may use. A node that passes verification becomes valid. A
leaf that passes is sent to its bank in two 256-bit beats and its way is freed.
Leaf-MAC lines are not verified and are written as valid. The metadata port has
no ready on its responses, and a line has nowhere else to wait while the verify
port is stalled.

Each walk fetches and verifies one line at a time, top-down from the lowest
ancestor held as valid (or from a root counter). It copies the parent counter of
the next line, and the leaf's MAC from its leaf-MAC line, into its walk
registers before it lets go of the way. A walk therefore never holds a way while it
waits for another. This matters because a leaf (set page[5:0]), its leaf-MAC
line and its L1 node (both set page[8:3]) can need three ways of one 2-way set
when page[5:0] equals page[8:3], as for page 0.

6.3 Write-back
--------------

A dirty leaf that its bank evicts goes to one of the two write-back buffers at
the top. It is then written through the tree in the order of the Gittern-MTU
interface specification, section 6.4: the L1 counter is bumped, the leaf is
signed, its MAC goes into the leaf-MAC line, and then each node to the root is
bumped, signed and written. Every bumped node and leaf-MAC line is written to
DRAM before the next write-back starts. Lines in the node cache then match DRAM,
and a node-cache victim is always clean. Node evictions therefore need no
buffer, and the two buffers serve leaves only. A write-back costs 10 metadata
writes (leaf, leaf-MAC line and 8 nodes) and 9 sign requests.

While a counter's update is in flight its node or root entry is locked, and a
verification that needs it waits. The buffer is granted and records the page
before the bank drops the line (section 7), and each leaf fetch first searches
the buffers, including granted ones still filling. A fetch of a page held there
waits until its DRAM write has been taken, and the scheduler returns in a read
all writes to the line that it took before.

6.4 Zero counters
-----------------

A parent counter of zero means that the child has never been written. The child
is taken as all zeros without a metadata read or a verification. Software starts
a tree with zero root counters (the Gittern-MTU interface specification, section
7.3), and the first tree is then valid without any line in DRAM.

6.5 Key table
-------------

A key-ID miss reads the page's key table line (region 15, index page >> 4), and
the tree unit sends the page's 32-bit entry to the bank as a one-beat fill. Key
table lines are not verified and not cached. A key invalidation (KID_PAGE,
KID_CMD) is sent to all four banks, which remove the entries and marks key
misses in flight so that their fill is dropped and the key table read is
repeated.

6.6 Model check
---------------

The tree update protocol (walks, landing, verification, write-through, the
write-back buffers and the bank's grant and beats) is model-checked by
``make model`` at the smallest size at which requests collide, for ownership,
data, order and deadlock. Its report says what the model leaves out, and each
counterexample becomes a testbench case.

7 Bank boundary
===============

Each bank output comes straight from a register in the bank, and each input goes
straight into one. On the top side, signals to a bank come from registers and
signals from a bank reach a register through at most a short multiplexer. The
following table lists the port groups, which all lie on the bank's north edge.

=======  ====  =======  =======================================================
group    pins  credits  protocol
=======  ====  =======  =======================================================
req\_    61    4        one request a cycle, with fresh and out-of-range flags
rsp\_    95    4        one response a cycle, rsp_fixed for a conflict-free hit
miss\_   34    2        key or leaf miss with its buffer number
fill\_   263            one beat for a key entry, two 256-bit beats for a leaf
wb\_     288            request with the page, grant, two 256-bit beats
cfg\_    33             enable, key invalidation, ready
scan\_   10             scan_en, scan_mode, 4 chains in and out
=======  ====  =======  =======================================================

With clk and rst_n the bank has 786 pins. Request credits are held by the top
(4 a bank) and returned when a request leaves the bank's input slots, which
covers the round trip of about 4 cycles at one request a cycle. Response credits
are held by the bank (4) and returned as the top's slots drain, and miss credits
by the bank (2). Fills have no backpressure, and the bank always takes them. A
leaf fill is beat 0 (half 0) and then beat 1, not always in consecutive cycles,
and never interleaved with another leaf fill to the same bank. An error fill is
one beat with fill_error set.

A dirty eviction follows grant before drop. The bank raises wb_req_valid with
the page and holds it. The top grants (one cycle) only when a write-back buffer
is free and has recorded the page, and from then on a leaf fetch of that page
waits for the buffer's DRAM write. Only after the grant does the bank drop the
line and send its two beats. A miss for the page may follow the grant, and
another write-back request follows the second beat.

The bank's constraints give 60% of the period (750 ps) outside its inputs and
50% (625 ps) outside its outputs. The longest wire on the top's side runs about
310 um from the strip to a south bank's pins (150 um over a north bank and up to
160 um across the strip), about 300 to 350 ps with repeaters, the register and
the multiplexer (estimate). Inside the bank 462 ps remain for the input wire to
its register and 587 ps for the output register to its pin.

8 Clocks, resets, modes and scan
================================

8.1 Clocks and modes
--------------------

The following table lists the clocks in each mode.

========  ==========  ============  ==================================================
clock     func        shift         use
========  ==========  ============  ==================================================
clk       1.25 ns     10 ns         core, banks and the core half of the APB crossing
apb_pclk  10 ns       10 ns         APB half of the crossing, asynchronous to clk
========  ==========  ============  ==================================================

In shift mode scan_en and scan_mode are 1. The APB domain reaches the core
through a four-phase request and acknowledge handshake with two-flop
synchronisers on both sides, and the hold registers of the request are loaded
only while no request is raised. Each crossing is bounded to one core period and
has no hold check. Clock gates are ASAP7 ICG cells behind a wrapper with
scan_mode on the test enable, and each gate's enable includes the reset. Gated
registers then still see the synchronous reset.

8.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchroniser in its own domain. All other flops have synchronous resets, since
the kit's scan flops have no asynchronous reset. The core reset reaches each bank
through one register at the top (u_bank_reset_0 to u_bank_reset_3). The
following table gives what each reset alone does inside the unit. What is seen
at the ports is given in the Gittern-MTU interface specification, sections 7.1
and 7.2.

===========  =========================================================  =======
reset        effect                                                     minimum
===========  =========================================================  =======
rst_n        clears the pipelines, queues, credits and walks of the     40 ns
             core domain, the core half of the APB crossing and CTRL,
             loses cached entries, dirty leaves and the root counters,
             and starts the initialisation sweep
apb_presetn  clears the APB half of the crossing only. A core register  40 ns
             write that was carried across completes or not, whole,
             and the core keeps its configuration
===========  =========================================================  =======

The core's pipelines need only two clk edges under rst_n: one for the bank reset
register and one for the synchronous resets behind it. The length is set by the
crossing. The following table follows a core reset that arrives during an APB
access.

=============================================================  ==========  =========
step                                                           clock       ns after
=============================================================  ==========  =========
core synchroniser output falls (asynchronous)                                      0
bank reset register, then the core registers reset             2 clk            2.5
APB side samples the core-in-reset level, up to a period late  1 apb_pclk         10
two-flop synchroniser on apb_pclk                              2 apb_pclk         30
APB half drops its request and ends the access with pslverr    1 apb_pclk         40
=============================================================  ==========  =========

So rst_n must be held low for 4 apb_pclk cycles, 40 ns, which is 32 clk cycles.
The core then leaves reset with its request synchroniser cleared and the APB
request already low, so both halves restart from an idle handshake. An APB reset
alone is taken by the APB registers at the next pclk edge (up to 10 ns), the
core sees the request fall after up to 3 clk, finishes an access it had started
(up to 3 clk) and drops its acknowledge (1 clk), about 19 ns in all. The APB
reset's release takes two more pclk cycles. The Gittern-MTU interface
specification, section 7.2, gives the APB reset the same 40 ns, which leaves
about 20 ns of margin and lets both resets be driven for one length. Both lengths assume that both clocks run.

8.3 Scan
--------

Flops are replaced by scan flops after the floorplan and stitched by placement
after a first global placement. The two reset synchronisers and the four bank
reset registers stay out of the chains, and in shift scan_mode holds the resets
inactive. Chains never mix clocks. The following table lists the chains.

======  ========  ===============================  ============
chains  clock     registers                        flops each
======  ========  ===============================  ============
0-15    clk       chains 4b to 4b+3 in bank b      about 1,500
16-18   clk       top, core domain                 about 3,500
19      apb_pclk  top, APB domain                  about 90
======  ========  ===============================  ============

The lengths are estimates from the register count (about 6,000 flops a bank
and 10,600 at the top) and are fixed at scan insertion. At 100 MHz the longest
chain shifts in about 35 us.

9 Floorplan
===========

9.1 Banks
---------

The bank outline follows from its macros and a cell-area estimate at the
starting utilisation of 52% (cells and macros over the core). The following
table gives the areas.

===========================================================  ========  ========
item                                                         um2       basis
===========================================================  ========  ========
4 x fakeram7_64x256, 33.25 x 46.8 um                          6,224.4
2 x fakeram_256x64, 16.72 x 42.0 um                           1,404.5
4 x fakeram_32x46, 6.08 x 11.2 um                               272.4
macros                                                        7,901.3
about 6,000 scan flops at 0.36 um2 (SDFHx1)                   2,200     estimate
about 18,000 other cells at 0.11 um2                          2,000     estimate
hold and clock buffers                                          400     estimate
cells                                                         4,600     estimate
core at 52%: (7,901 + 4,600) / 0.52                          24,040     estimate
===========================================================  ========  ========

The bank is 160 x 150 um (24,000 um2). The 160 um width lets the four counter
data macros (133 um side by side) stand in one row with room for their
pin-access channels. The macros have all their pins on one vertical edge, on M4.
The 786 bank pins on the 160 um north edge use 24% of its 3,333 M5 tracks. The
padding of section 12 takes about two sites (0.03 um2) for each cell with five
or more inputs, well under 1% of the core.

9.2 Die and strip
-----------------

The banks form a 2x2 array in the south part of the die with a 12 um channel
between the rows and one between the columns. A strip of 90 um runs across the
north side and holds all of the top's logic and its six SRAMs. The die is 2 x
160 + 12 = 332 um wide and 2 x 150 + 12 + 90 = 402 um tall, an aspect of 1.21
against the limit of 1.3.

The following table lists the placement of the banks. The east column is
mirrored (MY), which puts each bank's clock pin at the inner end of its north
edge, next to the column channel.

=========  ======  ==========  ================  ===========
instance   corner  origin um   facing            orientation
=========  ======  ==========  ================  ===========
u_bank_0   NW      0, 162      strip             R0
u_bank_1   NE      172, 162    strip             MY
u_bank_2   SW      0, 0        row channel       R0
u_bank_3   SE      172, 0      row channel       MY
=========  ======  ==========  ================  ===========

The strip's height is set by its east half, which holds the node macros beside
the metadata port. The following table gives the figures at 60 um, the height
first planned, and at 90 um.

================================================================  ========  ========
item                                                              60 um     90 um
================================================================  ========  ========
east half of the strip (166 um wide), um2                            9,960    14,940
share of the node data and tag macros (6,400 um2)                      64%       43%
share of the macros with the east half's logic (8,900 um2)             89%       60%
M4 tracks on the east edge (48 nm pitch)                             1,250     1,875
M6 tracks on the east edge (64 nm pitch)                               937     1,406
DRAM pins (1,073) over the M4 and M6 tracks                            49%       33%
================================================================  ========  ========

The logic figure is an estimate (metadata and verify data registers, write-back
buffers, node-cache and walker logic, about 2,500 um2). The DRAM pins use at
most half of the M4 and M6 tracks from a height of 59 um on. The pins therefore
do not limit the strip, the area of its east half does, and 90 um keeps that
near 60%. The whole strip is 29,880 um2, and its six macros (6,400 um2) with
16,000 cells (about 3,100 um2) fill 32% of it. With 30,000 cells, which covers
the growth that section 2 expects, they fill 41%.

Inside the strip the request queues and crossbar are at the west end beside the
request pins, the response merge under the north edge, the metadata port logic
at the east end beside the DRAM pins, and the walker and node cache between
them. The node macros are kept off the path from the DRAM pins to the port
logic. The verify port leaves the north edge above the walker, and the APB logic
sits in the strip.

9.3 Channels
------------

The channels are plain. They hold no cells except clock buffers, and the top
routes through them. The following table gives the tracks that a 12 um channel
offers.

===============  ======  ===========  ======  ========================
channel          layer   pitch        tracks  note
===============  ======  ===========  ======  ========================
row (east-west)  M4      48 nm        250
row (east-west)  M6      64 nm        187     less about 25 for straps
column           M5      48 nm        250
column           M7      64 nm        140     a quarter reserved
===============  ======  ===========  ======  ========================

About 410 horizontal tracks are far fewer than a 512-bit fill bus and the
write-back buses of two banks, so no bus runs along a channel. The column
channel carries the APB and scan wires from the south edge to the strip and the
north banks (about 130), and the clock trunk.

9.4 Pins
--------

The following table lists the die's pins by edge.

===========  =====  ===========================================  ============
edge         pins   ports                                        track use
===========  =====  ===========================================  ============
west         152    read and write requests, on the strip         5% M4, M6
north        929    read and write responses, verify port         13% of M5
east         1,073  metadata port, on the strip                   33% M4, M6
south        126    APB and scan, at the foot of the column       32% M5, M7
corner (SW)  2      clk on M7, rst_n
===========  =====  ===========================================  ============

9.5 M7 over the north banks
---------------------------

The south banks face the row channel, and their wires come down from the strip
over the north banks on M7, which the banks leave free. A bank is 2,500 M7
tracks wide (64 nm pitch). One track in four is reserved, which leaves 1,875.
The power straps of section 11 take about 90 more (estimate), which leaves
about 1,785. The south bank below needs 775 of them (its 786 pins less the clock
and the scan wires, which come through the channels), 43%. Fill and write-back
cross the boundary in 256-bit beats for this reason. With 512-bit buses the
same bank would need about 1,290 tracks, 72%.

10 Clock tree
=============

The clock pin is on the south edge at the south-west corner, on M7. The trunk
runs north on M7 along the west edge over u_bank_2 to the row channel, where the
root buffer sits, then east on M6 along the row channel to the crossing, and
north on M7 up the column channel. The south banks' clock pins are a few um from
the crossing and the north banks' at the top of the column channel. The strip's
tree branches from there. The following table gives the trunk lengths.

===================================================  ======
leg                                                  um
===================================================  ======
corner to the middle of the row channel, M7          156
row channel to the crossing, M6                      166
crossing to the top of the column channel, M7        156
to a north bank's clock pin                          478
to a south bank's clock pin                          about 328
===================================================  ======

Trunk wires are double width and double spacing. On M7 such a wire (64 nm wide,
64 nm from its neighbours) fills exactly the three tracks between two reserved
tracks and keeps clear of them. The following table gives the estimate of
insertion delay to the farthest register.

==========================================================  ===========  ========
part                                                        ps           basis
==========================================================  ===========  ========
trunk, 478 um with root buffer and repeaters                230 to 280   estimate
bank tree, about 6,000 flops and 10 macros                  250          estimate
insertion                                                   480 to 530   estimate
limit                                                       595
==========================================================  ===========  ========

The trunk's wire alone, unbuffered (double-width M7, about 3 kOhm and 90 fF over
478 um), is about 100 ps. The four banks are one hardened block and their trees
are equal, and the skew across banks is the spread of their clock-pin arrivals
plus OCV on the divergent part. The south banks' pins lie 150 um of trunk nearer
to the root and are delayed to match the north banks', to keep that spread well
under 100 ps. The SRAM clock pins are clocked a few tens of ps early (section
4.2). Insertion and skew are measured from the first clock tree.

11 Power
========

Each level has M1 and M2 rails and M5 and M6 straps, and a bank's supply pins are
its M6 straps. M6 and M8 are both horizontal, so the top joins them with narrow
vertical M7 straps (VDD and VSS), which also cross the top's M8 straps. M9
straps run over the whole die and are fed at the bump sites. An M7 strap sits
between two reserved tracks, whose centres are 256 nm apart. A wire of 32 nm on
each reserved track with 32 nm of spacing leaves 256 - 32 - 64 = 160 nm, so the
straps are at most 0.16 um wide.

The static IR drop limit is 2% of the supply per rail across both levels, and
their drops add. The following table gives the split and the macro power that
the IR check counts. The check runs at the typical corner (0.7 V).

=====  =====  =======  ========  ===================================================
level  share  drop     macro mW  macros
=====  =====  =======  ========  ===================================================
bank   0.5%   3.5 mV         36  4 x 64x256 and 2 x 256x64 at 5, 4 x 32x46 at 1.5
top    1.5%   10.5 mV        23  4 x 64x256 at 5, 2 x 64x28 at 1.5
die    2%     14 mV         167  four banks and the top
=====  =====  =======  ========  ===================================================

The bank's drop is local, from M6 pins spread over the whole bank through short
straps to the rails. The top carries the current of all four banks from the
bumps and takes the larger share. The macros alone draw 51 mA a bank at 0.7 V.
If the M7 straps run as a VDD and VSS pair every 10.8 um (estimate), each net
crosses a bank's M6 straps (5.4 um pitch) at about 400 points, and single V6
cuts (8.2 Ohm) drop about 1.0 mV there. The logic's share comes from the
activity of the workload run.

12 Timing and rules
===================

12.1 Timing targets
-------------------

Setup is timed at SS, 0.63 V, 100 C and hold at FF and SS, with 5% OCV on cells
and nets. The SRAM macros have typical views only, and their delays take a 10%
derate. The following table gives the targets and what the port budgets leave
inside the unit.

==========================  ====================  ===================
item                        target                left inside
==========================  ====================  ===================
clk                         1.25 ns
apb_pclk                    10 ns, asynchronous
setup, hold uncertainty     38 ps, 10 ps
CXL ports (cxl\_)           500 ps                712 ps
verify port (vfy\_)         560 ps                652 ps
metadata port (mdp\_)       625 ps                587 ps
APB (apb\_)                 50% of 10 ns          4,962 ps
bank inputs, outputs        750 ps, 625 ps        462 ps, 587 ps
shift, every port           50% of 10 ns          4,962 ps
==========================  ====================  ===================

The budgets are external delays against the mean clock arrival at the
registers. The first synthesis and every placement are timed at the slow corner
with scan flops, clock gates, derates and uncertainty in. Long paths are fixed in
the RTL until the placed slow-corner worst slack is no worse than about -60 ps
(5% of the period). SLVT cells are at most 25% of the cells of each level and
are left for paths that the other threshold voltages cannot meet.

12.2 Manufacturability rules
----------------------------

The following table lists the product line's rules and how the layout keeps
them. A report from each routed database lists the trunk layers, the padded
cells and any wire in a reserved track.

=========================================  ============================================
rule                                       implementation
=========================================  ============================================
clock trunks above the leaf buffers        M5-M6 in the banks, M6-M7 at the top, double
                                           width and spacing
one site of padding on each side of        placement padding on each cell found with
cells with five or more input pins         five or more input pins
one M7 track in four reserved              routing blockage on every fourth M7 track
                                           across the whole outline, power included
=========================================  ============================================

12.3 Sign-off
-------------

Sign-off is configured for mtu_bank and mtu_top. Scripts of the project cover
flat timing across the hierarchy, skew across banks and insertion from the
corner pin, utilisation, the SLVT share, scan shift through every chain, the
four-state reset check, and the report of section 12.2. The findings of the
review of this plan, their fixes and the tests that cover them are listed in the
Gittern-MTU design review.

13 Risks
========

The following table lists the known risks and the answer to each.

=================================================  ===================================================
risk                                               answer
=================================================  ===================================================
trunk to the far bank within 595 ps on layers      double-width M6/M7 trunk in the free tracks, 480 to
that give a quarter of M7 away                     530 ps (estimate), measured from the first clock tree
512-bit buses through 12 um channels               no bus runs along a channel, 256-bit beats over the
                                                   north banks on M7 (43% of the free tracks)
ancestor match against 16 walks each cycle         XOR and group test per walk, a second stage if
                                                   placed timing asks for it
tag compare and way select in the tag SRAM's       one way per tag macro, the compare beside the tag
read cycle                                         macros, 292 ps of margin (estimate)
typical-only SRAM views                            10% derate on macro delays, and figures that rest
                                                   on them marked as estimates
top above its planned 16,000 cells                 the strip holds 30,000 cells at 41% (estimate)
hold buffers on about 1,400 SRAM inputs a bank     early SRAM clocks, MISS_BUFFERS checked after the
                                                   first clock tree and hold repair
via drop from M8 to the banks' M6 pins             M7 straps at each crossing, IR check at the top
=================================================  ===================================================
