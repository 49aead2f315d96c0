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
response merge, the tree unit, the port logic and the APB registers. The plan
first gave 4 x 24,000 + 16,000 = 112,000 placed cells (estimate) and 46 SRAM
macros. The top's planned size is corrected to 56,000 cells of its own after
its first full synthesis, and as synthesized the bank has 25,926 cells and the
top 55,220 (section 2.2).

Memory is interleaved over the banks by 4 KB page (bank = address[13:12]). A
page's key entry and its leaf counter line live in one bank, where all requests
to its lines meet. What is seen at the ports and registers is given in the
Gittern-MTU interface specification, and this document does not repeat it. How
the block is placed and connected on the chip is given in the Gittern-MTU
integration notes. Figures marked *estimate* rest on the typical-only Liberty
views of the SRAM macros or on counts made before layout. Measured figures name
the layout run that made them, and the runs are recorded in the layout run
records.

2 Units and sizes
=================

2.1 Units
---------

The following table lists the units, their level and the size that the plan
gave each in placed cells. The sizes are estimates made before the RTL.

======================  =====  ======================================================  ========
unit                    level  function                                                planned
======================  =====  ======================================================  ========
request queues          top    two 4-entry queues (read, write)                         1,500
crossbar                top    2x4, oldest request first per bank, read first           1,500
response merge          top    per port, fixed buffer, skid register, 4 slots a bank    1,500
walker                  top    16 leaf walks and the write-back walk                    3,000
node cache              top    2-way, 64 sets, landing store for fetched lines          2,500
write-back buffers      top    two dirty leaves on their way to DRAM                    1,500
root counters           top    16 x 56-bit registers with a write-back lock             1,500
metadata, verify ports  top    credit-based DRAM queue, 512-bit data registers          2,500
APB registers           top    register file, crossing to the core clock                1,000
lookup pipeline         bank   lookup, counter bump, response queue, write buffer       6,500
key-ID cache            bank   2-way x 256 sets, SECDED, LRU in registers               2,500
counter cache           bank   4-way x 32 sets, SECDED tags, PLRU and dirty flops       5,000
miss buffers            bank   MISS_BUFFERS lines and a pool of 16 request slots       10,000
======================  =====  ======================================================  ========

2.2 Sizes as synthesized
------------------------

The following table gives the sizes of the netlists that the latest layout
runs (bank_miss_buffers_2 and top_eco) were made from. Cells exclude
the SRAM macros, and the top's figures exclude the banks, which synthesis
reads as a black box.

=====================  ========  =========  ===========  =====================
level                  cells     registers  clock gates  plan
=====================  ========  =========  ===========  =====================
mtu_bank               25,926    7,778      30           24,000 (estimate)
mtu_top, own logic     55,220    13,846     55           56,000
=====================  ========  =========  ===========  =====================

The top's planned size is corrected to 56,000 cells of its own. The first
estimate, 16,000 cells (section 2.1), was made before the RTL, with the
top's registers at 10,600 flops against the 13,846 synthesized. The bank is
about 8% above its plan and the top 1.4% below it. Sign-off counts 55,156
logic cells at the top against its locked ceiling of 112,000, twice the
corrected plan.

The following table gives the top's own cells by unit. The flat netlist
keeps the unit path in the names of its registers but not of its other
cells, so the figures come from a second synthesis of the same RTL and
constraints with every module kept as a group of cells and optimised
across its borders. That run gives 55,142 cells, 0.1% fewer than the flat
one, and the same registers, which match the flat netlist's unit by unit.
The planned sizes are those of section 2.1.

=======================  ================================  ======  =========  ======  =======
unit                     instances                         cells   registers  gates   planned
=======================  ================================  ======  =========  ======  =======
request queues           u_rd_queue, u_wr_queue               615        506       8    1,500
crossbar                 u_crossbar                         1,593        272       0    1,500
response merge           u_rsp_merge                       12,479      3,300       6    1,500
walker                   u_tree.u_walker                   13,418      3,751      33    3,000
node cache               u_tree.u_node_cache                5,443        556       0    2,500
write-back buffers       u_tree.u_writeback                 5,514      1,913       5    1,500
root counters            u_tree.u_roots                     3,434        957       0    1,500
metadata port            u_tree.u_mdp                         803        565       1    2,500
verify port              u_tree.u_vfy                       2,626        742       1
fill port to the banks   u_tree.u_fill                      1,097        295       1
miss intake              u_tree.u_intake                    1,182        332       0
tree unit, shared        u_tree                             2,083         58       0
APB registers            u_apb_regs                         2,383        589       0    1,000
resets                   reset synchronisers, bank resets      13         10       0
between the units        mtu_top                            2,459          0       0
total                                                      55,142     13,846      55   16,500
=======================  ================================  ======  =========  ======  =======

The metadata and verify ports share one planned figure. The fill port and
the miss intake had none. The walker, the response merge, the write-back
buffers and the root counters hold 63% of the cells and 72% of the
registers, and the response merge alone is eight times its plan. The
failing placed paths of the top start in the same units (layout run
top_column_channel).

2.3 MISS_BUFFERS
----------------

MISS_BUFFERS is the area lever of the bank, and it may be set between 2 and 6.
It is set at 2, the value nearest the planned 24,000 cells. At 2 the
testbench's evict run first timed out, since installs waited for the tree's
write-back buffers while a clean way was free. With clean ways replaced
first, all twelve runs pass at every value from 2 to 6, with the evict run's
longest busy stretch at 17,505 cycles against its 20,000-cycle limit at 2 and
14,330 at 4. The following table gives the bank's synthesis at each value, on
the RTL before the change to 2. The sweep has no run record of its own. At 2
the committed RTL gives 25,926 cells at synthesis and 33,405 after routing
(layout run bank_miss_buffers_2).

=============  ========  =========
MISS_BUFFERS   cells     registers
=============  ========  =========
2              26,061    7,778
3              27,629    8,359
4              29,631    8,940
5              30,937    9,521
6              31,880    10,102
=============  ========  =========

One buffer with its 512-bit line and control costs 581 registers and about
1,500 cells, against the 2,000 cells first estimated. With 2 buffers a bank the
banks hold 8 leaf misses in flight, so half of the 16 walks of the tree unit
can be busy at once, and a third cold page in a bank waits for a buffer. The
value is to be checked against the placed count after the clock tree and hold
repair, because hold buffers on the SRAM inputs add cells too.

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
node tags        fakeram7_64x28         2    set index[5:0]       28 of 28
===============  ===============  ====  ===  ===================  ========

That is 10 macros a bank and 6 at the top, 46 in all. The counter cache holds
128 leaves a bank (512 pages, 2 MB of data in all four banks) and the key-ID
cache 512 entries a bank (8 MB in all).

3.2 Organisation
----------------

The key-ID cache has one way per fakeram_256x64. Page bits 1:0 select the bank,
so a bank's set is page[9:2] and its tag page[27:10]. The following table gives
the word, whose 38 data bits are covered by a SECDED code of six Hamming bits
and an overall parity bit. The owner, key slot and valid bit are kept as the
key table entry holds them. A page whose table entry is not valid can therefore
hit and be answered with key fault. One LRU bit a set is kept in registers.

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
The tags have one way per fakeram_32x46, with set page[6:2]. The following
table gives the tag word, whose 22 data bits are covered by five Hamming bits
and an overall parity bit. The 128 dirty bits of a bank are kept in flops
beside the tree PLRU bits (three a set), so a write hit never rewrites a tag.

==============  =====  ==============================================
field           bits   contents
==============  =====  ==============================================
valid           0      the way holds a leaf
tag             21:1   page[27:7]
check           26:22  Hamming check bits over bits 21:0
parity          27     overall parity
unused          45:28
==============  =====  ==============================================

Both bank caches decode and correct their tag words in the compare cycle, so a
single error is corrected before the compare, and a double error reads as an
invalid way. The corrected word is not written back and no scrub runs, so a
single error stays in the macro until the entry is replaced. A double error in
the tag of a dirty leaf therefore loses the leaf. The install engine then
holds the leaf's set, and its misses are answered integrity error (section
5.3). The all-zero word is a valid code word, and the sweep clears entries by
writing zeros.

The node cache keeps way 0 in node data macros 0 and 1 (halves 0 and 1) and way
1 in macros 2 and 3, at word address set. A line is again one word of one pair.
A line's set is bits 5:0 of its index at its own level and its tag bits 24:6.
The index of a level-k node is page >> 3k, and the leaf-MAC line of a page has
the index of its L1 node. A page's leaf-MAC line and L1 node therefore fall in
one set (page[8:3]). The following table gives the node tag word, one way per
fakeram7_64x28.

==============  =====  ==============================================
field           bits   contents
==============  =====  ==============================================
kind            27:24  leaf, leaf MAC, or node L1 to L8 (region code)
tag             23:5   index[24:6]
state           4:3    written at allocation and not read
parity          2      over kind and tag
spare           1:0
==============  =====  ==============================================

The live line states (invalid, pending, valid, locked) are kept in flops, two
bits a way, with one most-recently-used bit a set. A tag word whose parity
fails does not match, so the lookup misses. The flops are cleared by the core
reset, and the node tag macros need no sweep. Clearing CTRL.enable turns every
valid line invalid, so that lines verified under the old roots are not used
after software writes new ones. A line is changed only while it is locked, and
it turns valid only after its own DRAM write has been taken, so every line
that this drops matches DRAM. Setting CTRL.enable again without new roots
therefore loses no counter. A leaf lands in the node cache only while its
walk owns the way, and it is not looked up there. The 19-bit tag need not cover
leaf index bits 27:25.

3.3 Initialisation
------------------

After the core reset the bank sweeps its key-ID tags in 256 cycles, with the
counter tags written in the first 32 of them, and lookups are held throughout.
The bank's ready output rises at the end of the sweep. Requests that reach a
bank before it is ready wait in its input slots, although the top accepts none
before every bank is ready. The top's own start-up takes two cycles for the
reset synchroniser and one for the bank reset register before the sweep, and
three registers after it (the bank ready copy, the start-up flag and the queue
ready). Requests are thus accepted about 261 cycles after the release, once
every bank is ready and the tree unit has been idle once. The Gittern-MTU
interface specification, section 7.1, gives the bounds that verification
checks.

3.4 New tree
------------

Writing all 16 roots while CTRL.enable is 0 starts a new tree (the
Gittern-MTU interface specification, section 7.3). The register file takes a root write only while
CTRL.enable is 0 and the unit is idle, which STATUS bit 1 shows: the tree
unit's idle and the cfg_idle outputs of the four banks, registered twice at the
top. A bank raises cfg_idle after two cycles without a miss buffer in use, a
miss, a fill, a leaf install or a dirty eviction. Two are needed because the
install engine passes single cycles in states that none of its outputs shows.
With CTRL.enable at 0 nothing starts a walk, fill or write-back, so idle cannot
end between the sample and the write.

The register file keeps a mask of the roots whose ROOT_HI write it has taken
since CTRL.enable was last 1. The ROOT_HI write that fills the mask raises
cfg_drop_valid for one cycle. Each bank then runs the sweep of section 3.3 again with lookups
held. It clears the counter tags in the first 32 cycles and the key-ID tags in
256, and holds its dirty bits, PLRU and LRU bits, write buffer and
re-encryption entry clear throughout. A set that lost a dirty leaf is marked
only by a dirty bit beside an invalid tag, so it is freed too. The miss buffers
are already empty, and a key invalidation that is running finishes first.
Each bank pulses cfg_drop_done at the end, and the register file acknowledges
the root write once all four have. The whole drop takes 263 cycles from the
execution of the write to its acknowledge. By then the node cache holds no
line, because clearing CTRL.enable turned its valid lines invalid, and with
the tree idle none is pending or locked. Until CTRL.enable is set, and
likewise after a core reset, the banks hold nothing of a tree, so further root
writes start no drop. Fewer than 16 root writes change those roots in the
running tree and drop nothing.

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
4     bank   key-ID and counter tag SRAMs    input slot bypass, admission, set index
5     bank   counter data pair               tag correction and compare, way select
6     bank   bank response register          minor select, bump, key check, re-encryption
7     top    port output register            wire to the strip, response merge
====  =====  ==============================  ===============================================

The count is 7 against the limit of 8. Both ends of the bank boundary are
registered (section 7), so the wires between the strip and the banks have the
cycles before edges 3 and 7 to themselves.

A request is admitted into the pipeline before edge 4 only when it cannot
overrun a resource later. It needs a free request slot and a free miss buffer
beyond those that the requests in the two following stages may take, unless
its page already has a buffer (section 5.1). A request that can answer late
needs room in the response queue for every such response in flight. A
conflict-free request always finds that room, because its response bypasses the
queue. A request that is not admitted waits in the bank's input slots and
loses its fixed schedule.

A write hit bumps the minor before edge 6 and puts the bumped line into a write
buffer of four lines, one line a page. A line is written back into its data
pair in a cycle in which the pair is not read, and later lookups of the page
are served from the buffer. When every line of the buffer may hold another
dirty page, the admission after a write is held back one cycle, which leaves
the data pairs free for a drain. With the bank's load at half its capacity
(section 4.4) about half of the cycles are free for drains.

Background work (key-ID installs, leaf installs and evictions) takes the tag
macros in cycles without a lookup. After seven cycles in which it has waited
without progress, lookups are held until it has been served. The sweep, an
invalidation of all key entries and the tag write of a clean replacement hold
lookups outright.

4.2 Tag-compare cycle
---------------------

The cycle before edge 5 starts at the tag SRAM's clock and ends at the data
SRAM's inputs. The following table gives the budget that the plan set for it at
the slow corner.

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

The tag is corrected before it is compared, which puts about 16 gate levels
between the SRAMs. The bank as routed meets setup with 56 ps of slack and hold
with 7.8 ps under the flow's own extraction (layout run bank_route_latest), so
the correction stays in the tag cycle. The SRAM clock pins lead the
flip-flops' mean arrival by 10 to 43 ps at the slow corner on the routed bank,
which saves hold buffers on their inputs (layout run bank_sram_chains). Both
ends of the tag path are SRAMs, and the lead cancels.

4.3 Response merge
------------------

A bank marks a response fixed when its request came fresh from the crossbar
and kept its schedule. A fixed response goes straight from the bank's pipeline
to its response register and spends no response credit. Every other response
spends one of the bank's four credits, and it waits in the bank's response
queue of 16 entries while none is in hand. The queue is deep enough that
delayed responses, which can wait tens of cycles for a free port cycle, do not
block the input slots and the conflict-free hits behind them.

Each port of the top has an output register, a skid register, a fixed buffer
of six entries and, per bank, four slots for delayed responses. The port is
open while its skid register is empty. An open port takes, in order of
priority, the oldest entry of the fixed buffer, a fixed response arriving in
this cycle, or the delayed head. A fixed response that finds the port closed,
or the fixed buffer not empty, goes into the fixed buffer. The delayed head is
picked round robin over the banks, the oldest slot of the chosen bank, one cycle
before it is read into the head register. A response goes to the output
register when that is empty or being taken, and otherwise to the skid register,
which closes the port until it has moved on. The slot of a delayed response is
freed when it moves to the head, and its credit goes back to the bank, one a
cycle per bank.

The crossbar sends a request fresh only when its port may take a fixed
response six cycles later. Each port tells the crossbar so in a register
(fresh_ok), judged on the state of the cycle before the request is forwarded.
The port allows it while its skid register and its fixed buffer are empty and
no delayed head is starved. If m is the last cycle with an empty fixed buffer,
only fixed responses arriving in cycles m to m+6 can enter it. One arriving in
m+6 means that the port was open in m, so the one arriving in m was not held,
and at most six are held. A delayed head
that finds the port open but loses it to fixed responses 255 times in a row
closes fresh_ok until it has gone out.

The fixed latency therefore holds while the response port's ready is high and
has been high. After a stall, fixed responses of requests already in flight
wait in the fixed buffer, and conflict-free hits may take longer until it has
drained. Requests accepted while the port is not open are sent as delayed and
count as conflicts (the Gittern-MTU interface specification, section 4.4).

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
same-bank bursts (estimate). test=workload measures the rate with both
response ports ready and fails below 1.5.

5 Misses and counter updates
============================

5.1 Miss buffers
----------------

A lookup that misses its key entry or its leaf allocates a miss buffer, and
later requests to the same page merge into that buffer through a pool of 16
request slots a bank. A same-page request never allocates a second buffer,
but the admission test keeps a free buffer for every new request, so while
every buffer is busy a same-page request waits too. Once admitted it merges if
the page's buffer is still busy. If that buffer has been freed, the request
is looked up again and, unless the page's leaf and key entry have been
installed, allocates a buffer and sends a miss of its own, which reads the
leaf again (the Gittern-MTU interface specification, section 4.2). When the
pool or the buffers are full, other requests wait in the bank's input slots,
the bank stops returning request credits, and the crossbar stops sending to
it. Requests to other banks go on. Hits go on under misses while a buffer and a slot are free,
and the merged requests are replayed through the pipeline in acceptance order
when the line arrives. A burst over a cold page takes one buffer, and the bank
stops accepting after 16 merged requests until the leaf arrives.

Each buffer keeps its own copy of the page's key entry, so replays never miss
the key-ID cache, and the page's leaf is pinned in the counter cache from its
install until the buffer frees. A fresh request on its schedule goes before a
waiting replay, unless the replay has waited seven cycles. Each buffer holds
the 512-bit line that its fill brings, and the bank sends at most two misses
to the tree unit without a credit back. At 4 buffers a bank, the 16 walks of
the tree unit cover all leaf misses in flight. At 5 or 6, a leaf miss may wait
for a free walk.

The status of a response is chosen in the order of the Gittern-MTU interface
specification, section 4.3. With CTRL.enable at 0 a request is answered
uninitialised at once, without a miss, and replays are answered the same way.
A key fault known from the cached entry beats an integrity error of an error
fill for the same request. A failed key table read reaches the buffer as an
error fill and answers its requests with integrity error.

A replayed request whose leaf no longer hits in the counter tags, after a
double error in the leaf's tag word, is answered integrity error and bumps
nothing. A buffer whose install ends in error (section 5.3) takes the state
of an error fill, so all its requests are answered integrity error.

5.2 Re-encryption entry
-----------------------

Each bank has one re-encryption entry, which holds the page, the old 64-bit
major, the old 64 minors and a 64-bit map of the lines already rewritten, about
600 bits. A write whose minor overflows takes the entry if it is free and
otherwise gets retry, whether its page is the one under re-encryption or another
(the Gittern-MTU interface specification, section 5.3). The entry is looked up
beside the minor select, before edge 6. Only the response of the write that
takes the entry carries reencrypt.

5.3 Installs and evictions
--------------------------

A leaf that has arrived in a miss buffer is installed by one engine, one leaf
at a time. The engine reads the four tags of the set and chooses an invalid way
first. Otherwise it takes a clean way, the PLRU way if that is clean, and only
then a dirty one, again the PLRU way first. A way whose page is pinned by a
miss buffer or in the pipeline is never chosen. When no way is usable the
engine gives the leaf back and tries again later.

A clean victim is replaced at once. Its new tag is written in the cycle after
the tag read with lookups held, so no lookup can read the old tag in between.
A dirty victim is offered to the top with wb_req and dropped only after the
grant (section 7). The engine then rewrites the tag, waits four cycles so that
lookups which read the old tag leave the pipeline, waits until the write
buffer holds no dirty copy of the victim, reads the victim's two halves and
sends them as two beats. Only then is the new leaf written into the way. A miss
for the victim's page is not sent while its eviction is offered.

A way is dirty only after a bump on a hit, and each install's tag write
clears its dirty bit, so a way that is dirty and reads invalid holds a leaf
whose tag took a double error. The engine checks the set's four ways for
this in its choice cycle. If one is found it writes no tag, touches no PLRU
bit and releases no write-buffer line, and one cycle later ends the install
in error for its buffer. The set then takes no leaf until
the next tag sweep, of a core reset or of a new tree (section 3.4), the lost
way is never written back, and the set's other leaves stay as they are.

5.4 Key invalidation
--------------------

A key invalidation reaches all four banks at once, and each reports when it is
done. A page command clears both ways of the page's set, so another page's
entry in that set is lost too and is read again on its next use. A command for
all pages clears the 256 sets in 256 cycles with lookups held. Both end with a
flush of eight cycles and wait until no replay is in the pipeline. Miss buffers
that hold a key entry of a page covered by the command drop it and read the
key table again, and key table reads in flight are marked stale and repeated
when they return.

6 Tree unit
===========

6.1 Walks and ancestor match
----------------------------

The tree unit keeps 16 leaf walks, one per leaf miss in flight, and one walk
for the write-back. The level-k ancestor of leaf p is node p >> 3k, so two
leaves share their level-k ancestor exactly when their indices agree in bits 27
down to 3k. Leaves 7 and 8 differ in bit 3 and share no L1 node, and leaves 0
and 63 share their L2 node but not their L1 node. L8 nodes are indexed by bits
27:24, and the 16 root counters are their parents.

A new leaf miss is compared with all walks in flight by an XOR of bits 27:3 and
a zero test of each 3-bit group (bits 27:24 for L8), which gives the deepest
shared level in one cycle. A leaf is taken only while no other is in the match
stages, so the match never misses a walk that starts meanwhile. The new walk
then waits until the walk it follows has passed the shared level, rather than
fetching the ancestor a second time. A walk whose page is in a write-back
buffer waits until the buffer's leaf has been written (section 6.3).

6.2 Node cache as landing store
-------------------------------

A metadata read is issued only once a node-cache way has been reserved for it,
and each fetched line is written there in the pending state, which no lookup,
bump or other walk may use. A node that passes verification becomes valid. A
leaf that passes is sent to its bank in two 256-bit beats and its way is freed.
Leaf-MAC lines are not verified and are written as valid. The metadata port has
no ready on its responses, and a line has nowhere else to wait while the verify
port is stalled. A lookup in the node cache gives its result four cycles after
issue, and one that finds its set changed in between is replayed.

Each walk fetches and verifies one line at a time, top-down from the lowest
ancestor held as valid (or from a root counter). It copies the parent counter of
the next line, and the leaf's MAC from its leaf-MAC line, into its walk
registers before it lets go of the way. A walk therefore never holds a way while
it waits for another. This matters because a leaf (set page[5:0]), its leaf-MAC
line and its L1 node (both set page[8:3]) can need three ways of one 2-way set
when page[5:0] equals page[8:3], as for page 0. The leaf-MAC line is read only
when the leaf's counter in its L1 node is non-zero.

A write-back may bump a counter that a walk has copied but not yet used. The
walk then goes back to the parent for a new copy, and drops a line that it has
just reserved with the old one. Verify requests of leaf walks carry the walk's
number (0 to 15) as their ID, and those of the write-back walk ID 16. Metadata
reads carry the same numbers (0 to 16).

6.3 Write-back
--------------

A dirty leaf that its bank evicts goes to one of the two write-back buffers at
the top. The buffer is granted and records the page before the bank drops the
line (section 7), and each leaf walk first searches the buffers, including
granted ones still filling. A walk for a page held there waits until its DRAM
write has been taken, and the scheduler returns in a read all writes to the
line that it took before.

The write-backs run one at a time, each to the root before the next starts. The
following table gives the steps of one write-back. Each line is signed before
it is written, and its parent counter is bumped before the sign.

====  ==================================================================
step  action
====  ==================================================================
1     fetch the L1 node locked (read and verified if not held), bump the
      leaf's counter in it
2     sign the leaf with the new counter, write the leaf
3     fetch the leaf-MAC line locked, read only when some counter of the
      L1 node was non-zero, patch the leaf's MAC in and write it
4     for k = 1 to 8: fetch node k+1 locked (for k = 8 bump the root
      counter instead) and bump node k's counter in it, sign node k with
      the new counter, store its MAC and write it, then unlock it
====  ==================================================================

The metadata writes of a write-back are thus the leaf, the leaf-MAC line and L1
to L8, in that order, and a write-back costs 10 writes and 9 sign requests. Sign
requests carry ID 17. Metadata writes carry ID 0 and take the metadata port
before reads, and walk reads and key table reads take turns after them. Every
bumped node and leaf-MAC line is written to DRAM before the next write-back
starts. Lines in the node cache then match DRAM, and a node-cache victim is
always clean. Node evictions need no buffer, and the two buffers serve leaves
only.

A node line is locked from the write-back's fetch of it, just before the bump
of one of its counters, until its own write has been taken. The root counter
is locked from its bump until the L8 write has been taken. A walk that reads
a counter of a locked line or root waits. A walk that copied its counter
before the lock (section 6.2) goes on with the copy, unless, before it has
reserved its next line, the write-back bumps the counter of any node at that
line's level. It then goes back to the parent and waits there. A
verification therefore never uses a bumped counter before the line's write
has been taken, but it can use a copied counter of a locked line that the
write-back leaves unchanged. A root write from the registers in the same
cycle as a bump wins over the bump. Root writes are refused while
CTRL.enable is 1 or the unit is busy (section 3.4), so this case does not
arise.

If a verification fails or a metadata read returns an error during a
write-back, the write-back is abandoned. The dirty leaf is lost if it has not
yet been written, the lines it locked are dropped from the node cache, and one
integrity event reports the leaf. Counters already bumped in DRAM then no
longer match the lines below them, and software must treat the tree as broken
(section 13).

6.4 Zero counters
-----------------

A parent counter of zero means that the child has never been written. The child
is taken as all zeros without a metadata read or a verification. Software starts
a tree with zero root counters (the Gittern-MTU interface specification, section
7.3), and the first tree is then valid without any line in DRAM. A write-back
that finds a zero counter on its way up creates the lines below it as zeros in
the node cache without reading them.

6.5 Key table
-------------

A key-ID miss reads the page's key table line (region 15, index page >> 4), and
the tree unit sends the page's 32-bit entry to the bank as a one-beat fill. Key
table lines are not verified and not cached. The tree unit takes two misses a
bank, and a key read carries ID 32 + 2b + s for slot s of bank b (32 to 39). A
read error goes to the bank as an error fill and raises an integrity event.

6.6 Miss latency
----------------

The following table gives the latency from acceptance to response of a read
that misses its leaf, with the key entry cached. The figures were measured in
simulation with a DRAM model of 20 cycles and a verify delay of 1 to 8 cycles,
on a bench that is not part of the project's testbench, and no run record
holds them.

========================================================  ======
case                                                      cycles
========================================================  ======
cold miss, zero counters, nothing held                    86
cold miss, zero counters, L1 node held                    77
miss verified from the root (9 reads and verifies)        558
========================================================  ======

The zero-counter case reads no line but looks up every level in the node cache
(four cycles each) on its way to the root counter.

6.7 Model check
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
cfg\_    36             enable, key invalidation, tree drop, done, ready, idle
scan\_   10             scan_en, scan_mode, 4 chains in and out
=======  ====  =======  =======================================================

With clk and rst_n the bank has 789 pins. Request credits are held by the top
(4 a bank, one per input slot) and returned when a request leaves the bank's
input slots, which covers the round trip of about 4 cycles at one request a
cycle. Response credits are held by the bank (4) and spent only on delayed
responses, and miss credits by the bank (2). Fills have no backpressure, and
the bank always takes them. A leaf fill is beat 0 (half 0) and then beat 1, not
always in consecutive cycles, and never interleaved with another leaf fill to
the same bank. An error fill is one beat with fill_error set. Every miss, a
key miss repeated after an invalidation included, gets exactly one fill
carrying its buffer number, and the fills of a bank's misses can come in any
order. A key fill carries the page's 32-bit key table entry in fill_data
bits 31:0, and its other bits are zero.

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
synchronisers on both sides. The APB half raises a request only after the
acknowledge of the previous one has fallen. The access (write flag, address
and write data) is held in registers without reset that are loaded only while
no request is raised, and the core copies them in the cycle after its request
synchroniser. The core's read data and error are held the same way while the
acknowledge is raised. The core-in-reset level and the interrupt level cross to
the APB domain through two-flop synchronisers of their own, and apb_irq is the
second flop of its synchroniser. Each crossing is bounded to one core period
and has no hold check. Clock gates are ASAP7 ICG cells behind a wrapper with
scan_mode on the test enable, and each gate's enable includes the reset. Gated
registers then still see the synchronous reset.

8.2 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchroniser in its own domain. All other flops have synchronous resets, since
the kit's scan flops have no asynchronous reset. The core reset reaches each bank
through one register at the top (u_bank_reset_0 to u_bank_reset_3). A second
synchroniser of rst_n, used for nothing else, gates cxl_rd_req_ready,
cxl_wr_req_ready, cxl_rd_rsp_valid, cxl_wr_rsp_valid, vfy_req_valid and
mdp_req_valid, so that they fall as soon as rst_n is asserted. apb_pready is
gated by the APB reset synchroniser in the same way. The following table gives
what each reset alone does inside the unit. What is seen at the ports is given
in the Gittern-MTU interface specification, sections 7.1 and 7.2.

===========  =========================================================  =======
reset        effect                                                     minimum
===========  =========================================================  =======
rst_n        clears the pipelines, queues, credits and walks of the     40 ns
             core domain, the core half of the APB crossing and CTRL,
             loses cached entries, dirty leaves and the root counters,
             and starts the initialisation sweep
apb_presetn  clears the APB half of the crossing only. A core register  40 ns
             write that was carried across is applied whole or not at
             all, once, and the core keeps its configuration
===========  =========================================================  =======

The core's pipelines need only two clk edges under rst_n: one for the bank reset
register and one for the synchronous resets behind it. The length is set by the
crossing. The APB half sees the core in reset through its own synchroniser, and
while it does it raises no request, ends an access without one with pslverr and
drops a request in flight, ending that access with pslverr too. The following
table follows a core reset that arrives during an APB access.

=============================================================  ==========  =========
step                                                           clock       ns after
=============================================================  ==========  =========
core synchroniser output falls (asynchronous)                                      0
bank reset register, then the core registers reset             2 clk            2.5
first stage of the APB synchroniser samples the core reset     1 apb_pclk         10
second stage, core-in-reset seen by the APB half               1 apb_pclk         20
APB half drops its request and ends the access with pslverr    1 apb_pclk         30
=============================================================  ==========  =========

So the request is dropped within three apb_pclk edges, 30 ns, and rst_n must be
held low for at least 40 ns, which is 32 clk cycles. The core then leaves reset
with its request synchroniser cleared and the APB request already low, so both
halves restart from an idle handshake. An APB reset alone is taken by the APB
registers at the next pclk edge (up to 10 ns). The core sees the request fall
two clk cycles later, finishes an access it had started and drops its
acknowledge within about four clk cycles of the fall, about 15 ns in all. The hold registers keep the access
while the core applies it, because they have no reset and are loaded only while
idle. The APB reset's release takes two more pclk cycles. The Gittern-MTU
interface specification, section 7.2, gives the APB reset the same 40 ns, which
leaves about 25 ns of margin and lets both resets be driven for one length.
Both lengths assume that both clocks run.

8.3 Scan
--------

Flops are replaced by scan flops after the floorplan and stitched by placement
after a first global placement, so the RTL ties scan_out to 0. The reset
synchronisers and the four bank reset registers stay out of the chains, and in shift scan_mode holds the resets
inactive. A chain never ends on the first stage of a synchroniser, and chains
never mix clocks. The following table lists the chains as stitched in layout
runs bank_outline and top_m8_gap.

======  ========  ===============================  ==============
chains  clock     registers                        flops each
======  ========  ===============================  ==============
0-15    clk       chains 4b to 4b+3 in bank b      1,946 to 1,947
16-18   clk       top, core domain                 4,593
19      apb_pclk  top, APB domain                  86
======  ========  ===============================  ==============

At 100 MHz the longest chain shifts in about 46 us.

9 Floorplan
===========

9.1 Banks
---------

The bank outline follows from its macros and the cell area of its netlist at a
starting utilisation of 52.2% (cells and macros over the core; the plan's 52%
at its upper edge), with a height of 150/160 of the width. The following table gives the areas that the plan started from.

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

The bank is 158.166 x 149.310 um (23,616 um2, within the die-area goal of
at most 23,700 that sign-off holds it to), 52.1% full at the floorplan, since
the core is rounded up to whole sites and double rows, and 57.9% after routing
(layout run bank_outline). At 52% the netlist of release 1.2 gave 23,750 um2
(record bank_outline). The four counter data macros stand in
two columns at the west and east edges with their tags between them, and the
two key-ID macros back to back on the south edge. The macros have all their
pins on one vertical edge, on M4, and each macro is moved by less than a track
so that its pins lie on the M4 tracks. The 789 bank pins lie on M5 on the north
edge and use 24% of its 3,302 M5 tracks, with clk and rst_n at its inner (east)
end. The padding of section 12.2 takes about two sites (0.03 um2) for each cell
with five or more inputs.

9.2 Die and strip
-----------------

The banks form a 2x2 array in the south part of the die with a row channel of
11.88 um and a column channel of 11.77 um. The requirements allow plain
channels of at most 12 um, so each is 12 um rounded down, the row channel to
whole rows and the column channel to the widest place at or under 12 um where
the mirrored column's M5 pins meet the top's M5 tracks on the site grid. A
strip of 105.6 um runs across the north side and holds all of the top's logic
and its six SRAMs. The die is 328.1 x 416.3 um (136,603 um2 against the goal of
at most 140,000), an aspect of 1.27 against the limit of 1.3 (layout run
top_m8_gap). The following table lists the placement of the banks. The
east column is mirrored (MY), which puts each bank's clock pin at the inner end
of its north edge, next to the column channel.

=========  ======  ==============  ================  ===========
instance   corner  origin um       facing            orientation
=========  ======  ==============  ================  ===========
u_bank_0   NW      0, 161.46       strip             R0
u_bank_1   NE      169.94, 161.46  strip             MY
u_bank_2   SW      0, 0.27         row channel       R0
u_bank_3   SE      169.94, 0.27    row channel       MY
=========  ======  ==============  ================  ===========

The strip's height is set by the buses that run along it. At 90 um the first
placement on the official netlists overflowed on 8,120 gcell edges, nearly all
horizontal, in a stripe across the second pair of node SRAMs (layout run
top_strip_90). About 2,850 nets cross the strip east-west there, and the SRAM
row blocks M2 and M4 over 47 um of the strip's height, so only the bands above
and below it and M6 over the SRAMs carry them. At 105 um, with a lower band of
36 um for the fill, write-back and metadata buses and an upper band of 22 um
under the response and verify pins, placement overflowed on no edge (layout
run top_strip_105). The metadata pins need only 58.9 um of the east edge to use
half of its M4 and M6 tracks, so the pins do not set the height.

The node SRAMs form two pairs, one a way, starting a quarter of the core width
from the west edge. The macros of a pair face a shared channel of 28.8 um,
the width at which the 1,040 pins of the pair take 60% of the vertical tracks
of M3, M5 and M7 (the reserved quarter of M7 left out). The tag macro of each
way stands above the first macro of its pair. The request queues and crossbar
are at the west end beside the request pins, the metadata port logic at the
east end beside the DRAM pins, and the response merge, walker and node cache
between them. The verify port leaves the north edge above the walker, and the
APB logic sits in the strip.

9.3 Channels
------------

The channels are plain. The column channel has no rows, and it carries wires
only. The row channel keeps its rows under a soft blockage, for the clock trunk
and repeaters. Cells that global placement and repair had put in the column
channel beside the north banks could reach the strip only across a bank, and
repair buffers beside the south banks crowded the crossing (layout runs
top_column_channel and top_clock_trunk). The following table gives the tracks
that a 12 um channel offers.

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
edge         pins   ports                                        layers
===========  =====  ===========================================  ============
west         152    read and write requests, on the strip         M4, M6
north        929    read and write responses, verify port         M5, M7
east         1,073  metadata port, on the strip                   M4, M6
south        126    APB and scan, at the foot of the column       M5, M7
corner (SW)  2      clk and rst_n                                 M7
===========  =====  ===========================================  ============

Pins that the pin placer put under an M6 power strap on the east and west
edges are moved along the edge, after the power grid is built, to the nearest
place clear of the straps. The latest top run moved 68 of them (record "Top:
side pins under the M6 straps").

9.5 M7 over the north banks
---------------------------

The south banks face the row channel, and their wires come down from the strip
over the north banks on M7, which the banks leave free. A bank is 2,476 M7
tracks wide (64 nm pitch). One track in four is reserved, which leaves
1,857. Each M7 power strap of section 11 fills the three tracks between two
reserved tracks, and the 51 to 52 straps over a north bank (layout run
top_release_1_2) take about 155 tracks, which leaves about 1,700. The south
bank below needs 778 of them (its 789 pins less the clock and the scan
wires, which come through the channels), 46%. Fill and write-back cross the
boundary in 256-bit beats for this reason. With 512-bit buses the same bank
would need about 1,290 tracks, 76%.

9.6 Spare cells
---------------

Each level carries spare cells for metal-only changes. A group of two
INVx2, two NAND2x1, two NOR2x1, two BUFx2 and one DFFHQNx1 (RVT), with a
TIELO cell of its own that holds every gate input and the flop's D input
low, stands at each point of a grid of about 30 um over the core that
falls at least 2 um clear of every macro. The groups are put in before
the clock tree, so each spare flop is clocked by clk and its clock pin
joins the tree. Gates, ties and tie nets are dont_touch, so that repair
leaves them alone, and the groups count in the utilisation of each level.
The following table gives the spare cells of each level.

=========  ======  =====  ==============================================
level      groups  cells  where
=========  ======  =====  ==============================================
mtu_bank   15      150    spread over the logic, clear of the SRAMs
mtu_top    22      220    the strip: 19 in its two logic bands and 3
                          beside the SRAM row at its west and east ends
=========  ======  =====  ==============================================

10 Clock tree
=============

The clock pin is on the south edge at the south-west corner, on M7, with rst_n
beside it. The trunk is built by the flow from five BUFx24 buffers on M6 and
M7, with double width and spacing, and is kept from later changes. The pin
reaches the root buffer at the west end of the row channel over about 150 um of
M7 above u_bank_2. From there the trunk runs east along the row channel on M6
to the crossing, where one buffer drives the trunk north up the column channel
and another the south banks' branch. At the top of the column channel one
buffer drives the north banks' branch and one the strip's own tree. The
following table gives the trunk lengths that the plan derived.

===================================================  ======
leg                                                  um
===================================================  ======
corner to the middle of the row channel, M7          156
row channel to the crossing, M6                      166
crossing to the top of the column channel, M7        156
to a north bank's clock pin                          478
to a south bank's clock pin                          about 328
===================================================  ======

On M7 a trunk wire of double width and spacing (64 nm wide, 64 nm from its
neighbours) fills exactly the three tracks between two reserved tracks. Every
clock net above the leaf buffers, at both levels, is held to the level's clock
layers (M6-M7 at the top, M5-M6 in the bank) by a routing rule of its own in
global and detailed routing, pin access aside.

The strip's tree is built below its buffer by the tree builder. The north
banks' pins lie at the top of the column channel, so their branch is about
35 ps later than the south banks' if nothing is added, and the strip's
registers came 38 ps after the banks' registers on average. Each bank branch
therefore ends in a chain of buffers after its trunk buffer that brings the
bank pins to the strip's mean register arrival less the bank's own mean
register latency behind its pin, which the bank's final layout reports
(249.2 ps at the slow corner in layout run bank_outline), but no later
than 299 ps, so that a bank's latest register, about 280 ps behind its pin,
meets the insertion limit. The tree stage builds the chains of BUFx6f stages
on placement estimates. The ECO stage first gives the hand-built trunk's
five cells and the clock cells of the strip's late branches, those whose
registers all come after 560 ps and the latest after 583 ps, the next
faster threshold flavour of the same cell (in layout run top_m8_gap the 5
trunk cells and no branch, since after them no branch came that late;
records top_clock_lift and bank_outline).
It then takes stages out of a chain that even its fastest masters cannot
bring to the target, and sizes each stage again on the extracted wires so
that both branches come nearest one common figure: the pins' arrival plus
0.2 times their slew above 30 ps, since a slow edge at a bank's pin delays
the bank's own tree. The final stage balances the two branches once more
on the final wires by the threshold flavours of their trunk and chain
cells, which moves no pin, cell or wire (north: one BUFx6f stage, south:
two BUFx4 stages, in layout run top_m8_gap). The following table gives the
clock figures of the routed design, measured by flat timing of both levels'
final netlists and extracted parasitics (``make flat-timing`` on layout
runs bank_outline and top_m8_gap).

================================  ========  ========  ========  ========
figure                            slow      typical   fast      limit
================================  ========  ========  ========  ========
insertion, latest register        565.4 ps  445.0 ps  380.8 ps  595 ps
insertion, earliest register      399.1 ps  318.4 ps  269.7 ps
spread of the banks' clock pins   5.3 ps    15.1 ps   19.7 ps   100 ps
spread over all bank registers    88.4 ps   77.2 ps   70.2 ps   100 ps
strip mean less banks' mean       -3.6 ps   +7.9 ps   +14.6 ps
worst clock pin slew              65.0 ps   43.4 ps   32.0 ps   60 ps
================================  ========  ========  ========  ========

Insertion is the clock arrival at a register, inside the banks too, from the
clock pin. Skew across banks is held to its limit in two ways: at the four
banks' clock pins, and over every register of the four banks, SRAM clock pins
included. Inside a bank the flip-flops span about 26 ps. The tree stage hangs
each SRAM clock pin on the register tree through a chain of one to three
buffers, the last a BUFx12f, since the pin takes 25 fF, and chooses the tree
net and chain length whose arrival comes nearest to a lead of 30 ps on
placement estimates, measuring again over four passes. On the routed bank of
layout run bank_release_1_2 the SRAMs led the flip-flops' mean by 17 to 65 ps.
A bank's registers span 86.7 to 86.9 ps at the slow corner in layout run
bank_outline, and with the bank pins 5.3 ps apart the spread over all bank
registers is 88.4 ps (top_m8_gap). With a
single BUFx4 a pin (66 ps into the SRAM's load) the leads had been 48 to 80 ps
and the spread 104.7 ps. The clock slew limit applies at the typical corner.
The chains are balanced at the slow corner, and the strip's registers come 1
to 21 ps after the banks' on average. The latest register, in a south bank,
meets the insertion limit at the slow corner by 28.2 ps. The top's wires
are read here by the open extractor that sign-off runs, which puts every
clock arrival 8 to 11 ps later than the layout tool's extraction of the same
wires did.

11 Power
========

Each level has M1 and M2 rails, M6 straps at a pitch of 5.4 um, and M5 straps
at a pitch of 1.35 um in the bank and 5.4 um over the top's logic, with denser
M5 straps over the top's node SRAMs (section 11.1). A bank's supply pins are
its M6 straps. M6 and M8 are both horizontal, so the top joins them with
narrow vertical M7 straps (VDD and VSS), which also cross the top's M8 straps.
M8 straps of 1.6 um run every 5.2 um and M9 straps of 1.6 um every 20 um over
the whole die, and the top's supply pins are its M9 straps. An M7 strap sits
between two reserved tracks, whose centres are 256 nm apart. A wire of 32 nm on
each reserved track with 32 nm of spacing leaves 256 - 32 - 64 = 160 nm, so the
straps are 0.16 um wide. A net has one strap every 2.56 um outside the banks,
every 2.048 um within 10.24 um of each bank's side edges and over the south
banks' key cache SRAMs, and every 10.24 um over the rest of the banks
(section 11.1). The first VDD strap stands clear of the clock and reset pins
in the south-west corner.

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
straps to the rails. The top carries the current of all four banks from the M9
pins and takes the larger share. The macros alone draw 51 mA a bank at 0.7 V.
With an M7 pair every 10.24 um over the banks, each net crosses a bank's M6
straps (5.4 um pitch) at about 450 points, each with 8 V6 cuts. The logic's
share comes from the activity of the workload run.

Sign-off's static drop analysis feeds an SRAM at the middle of its M4 supply
stripes, so an SRAM's drop follows the distance from there to the nearest M5
strap. The bank's drop was 1.65% with M5 straps every 5.4 um and 0.42% with
straps every 1.35 um (layout run bank_miss_buffers_2). The top, with M5 straps
every 5.4 um and M7 straps every 10.24 um, dropped 2.43% (VDD) and 2.88% (VSS)
at its node tag SRAMs against its 1.5%, and 13.8 to 17.0 mV at the banks'
supply pins (layout run top_eco). Section 11.1 derives the top's present grid.

11.1 Top grid
-------------

The top's grid is sized from the current that each load draws at the power
of the IR check (layout run top_eco, typical corner, 0.7 V). The following
table gives that current on each rail.

====================  ======  =====  ================================================
load                  mW      mA     joins the grid at
====================  ======  =====  ================================================
bank, each            64.2    91.7   its M6 straps, about 28 a net, from M7 straps
node data SRAM, each  7.3     10.4   61 M4 stripes a net, from M5 straps
node tag SRAM, each   3.8     5.4    8 M4 stripes a net, from M5 straps
strip logic           14.4    20.6   M1 and M2 rails, from M5 straps
die                   308     440    M9 straps, which the check feeds over their length
====================  ======  =====  ================================================

The check puts a macro's current into the middle of each of its supply
stripes, and each share runs along its stripe to the nearest strap of its net
above. Over the node SRAMs the M5 straps therefore belong to a grid of each
SRAM kind, and the strip's logic keeps the core grid's M5 pitch of 5.4 um, at
which its 20.6 mA drop about 2 mV. A data SRAM meets 8 or 9 M6 straps of each
net, and its 10.4 mA over 61 stripes needs no more than the bank's 1.35 um. A
tag SRAM is 6 um tall, so a net may meet a single M6 strap at one edge of it
(VDD on the current floorplan), and its 5.4 mA then run up to 5.6 um along
the M5 straps (3.9 Ohm/um). Its straps stand 0.675 um apart, which took the
tags from 9.8 mV at 1.35 um to 8.5 mV.

A bank's 91.7 mA leave its M6 straps through the M7 straps that cross them. The
share of an M6 strap runs both ways along M6 (1.32 Ohm/um) to the two nearest
M7 straps of its net, the resistance of a quarter of their pitch, and then
along M7 (2.5 Ohm/um) to the nearest M8 strap, at most half the M8 pitch. An M7
strap cannot be wider than the 0.16 um between two reserved tracks, so there
are more of them instead, one in every fifth gap with VDD and VSS in turn, and
2.56 um apart on a net. The M6 run then falls from 3.4 to 0.84 Ohm. Over the
banks, however, M7 is the only layer that the top's wires have, and with the
dense straps there too the detailed router left thousands of M7 shorts over
the north banks (and with straps every 5.12 um routed wires to the south banks
detoured through the column channel), so each bank column has its own grid
whose M7 straps keep the former 10.24 um, on the same gaps as the core's. M8 carries
no signal at the top, so its 1.6 um straps stand at the deck's 1 um spacing for
wide metal, 5.2 um apart on a net, and the M7 run falls from 25 to 6.5 Ohm. The
8 cuts (0.078 um pitch) of each of the about 1,700 crossings of a bank and net
carry 53 uA, about 0.05 mV. M9 stays at 20 um, since the check feeds it over
its whole length. The following table gives the pitch of each net's straps.

=====================  ==========  ==========  ========
straps                 pitch um    was um      width um
=====================  ==========  ==========  ========
M5, strip logic        5.4         5.4         0.12
M5, data SRAMs         1.35        5.4         0.12
M5, tag SRAMs          0.675       5.4         0.12
M6                     5.4         5.4         0.288
M7, outside the banks  2.56        10.24       0.16
M7, over the banks     10.24       10.24       0.16
M7, bank side edges    2.048       10.24       0.16
M8                     5.2         20          1.6
M9                     20          20          1.6
=====================  ==========  ==========  ========

The following table gives the top's worst static drop on VDD and VSS, in mV,
as sign-off found it on the routed top with the former grid (layout run
top_eco) and with this grid (layout run top_grid_chains), and as the same
analysis, with sign-off's resistances and instance powers, estimated it on
the placed top beforehand. On the former grid the estimate lay within about
1 mV of sign-off at every point, and on this grid it matches sign-off at the
tag SRAMs to 0.01 mV.

================  ===========  ===========  ===========  ===========
point             sign-off,    estimate,    estimate,    sign-off,
                  former grid  former grid  this grid    this grid
================  ===========  ===========  ===========  ===========
tag SRAMs         17.0 / 20.2  17.0 / 20.5  8.5 / 6.3    8.46 / 6.25
data SRAMs        9.1 / 9.0    9.2 / 9.0    2.0 / 2.5    2.00 / 2.52
bank supply pins  17.0 / 14.6  16.6 / 14.9  7.8 / 6.7    --
strip logic       8.6 / 9.7    8.4 / 9.3    1.5 / 1.8    2.22 / 2.28
================  ===========  ===========  ===========  ===========

The sign-off run reports the banks' supply pins as ideal, so the drop at
them is measured by the project's own check (``make bank-supply-drop``),
which maps each bank's workload power onto its own strap crossings and
solves the top's grid from its M9 pins. With M7 straps only at the bank
pitch, the banks' tag and data SRAMs, which stand along the banks' side
edges and draw about four times the mean current density there, dropped
30.7 mV (VDD) and 32.4 mV (VSS) at the outermost M6 straps of the banks. The
grid therefore adds M7 straps in every fourth gap within 10.24 um of each
bank's side edges and over the south banks' key cache SRAMs, and a strap of
each net beside each edge. A bank's two lowest M6 straps, VSS and VDD
0.38 um apart, carry its key cache SRAMs' current, so the M8 straps are
offset to keep both clear: the north banks' pair lies in the gap between two
M8 straps, and the south banks' pair below the lowest one. Under one M8
strap, the pair's other net had dropped 15.5 mV (2.2%) at the north banks
(record top_north_straps). The following table gives the drop by level
against the budget at the start of this section, on the databases of layout
runs bank_outline and top_m8_gap.

=========  ========  ======  ======  ============================================
level      drop      share   limit   run
=========  ========  ======  ======  ============================================
top        7.43 mV   1.06%   1.5%    sign-off's ir, VDD at node tag SRAM g_tag[0]
bank pins  7.69 mV   1.10%   1.5%    own check, VDD at u_bank_2's west edge
bank       2.94 mV   0.42%   0.5%    sign-off's ir, VDD at a counter tag SRAM
die        --        1.52%   2%      the bank pins' drop and the bank's own
=========  ========  ======  ======  ============================================

The straps cost routing tracks. A 0.12 um M5 strap keeps 0.072 um from any
wire, so a VDD and VSS pair blocks 10 M5 tracks. That is 36% of the tracks over
a data SRAM and 71% over a tag SRAM, against 9% elsewhere. On M7 a strap takes
the three tracks of its gap, which leaves 48 of every 80 tracks for signals
outside the banks (57 before) and 57 of every 80 over them, as before.

12 Timing and rules
===================

12.1 Timing targets and results
-------------------------------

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
registers. The flow's own constraints leave scan free, and they time scan_en
against the APB clock with a core period into the core domain. The functional
and shift modes hold scan_en and scan_mode at 0 and 1. SLVT cells are at most
25% of the cells of each level and are left for paths that the other threshold
voltages cannot meet. Synthesis used none.

The following table gives the latest result of each level at the slow corner
under the flow's constraints, with hold the worst over both corners, in the
flow's own extraction of the routed database.

=========  ==============  ========  ========  ==========  ==================
level      stage           WNS       hold      violations  run
=========  ==============  ========  ========  ==========  ==================
mtu_bank   ECO             +43.2 ps  +9.8 ps   0           bank_miss_buffers_2
mtu_top    detailed route  -99.5 ps  -30.1 ps  0           top_eco
mtu_top    ECO             +8.9 ps   +11.7 ps  0           top_eco
=========  ==============  ========  ========  ==========  ==================

Sign-off's own extraction, in both modes at every corner, gives the figures of
section 12.3. The worst setup paths of the top run from the south-west bank's
write-back data pins to the write-back buffers in the strip, about 450 um
away.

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
one M7 track in four reserved              routing blockage on the M7 tracks at
                                           x = 0.016 + 0.256 m um across the whole
                                           die, banks and power included; the banks
                                           route no higher than M6
=========================================  ============================================

12.3 Sign-off
-------------

Sign-off is configured for mtu_bank and mtu_top. Scripts of the project cover
flat timing across the hierarchy, skew across banks and insertion from the
corner pin, utilisation, the SLVT share, scan shift through every chain, the
four-state reset check, and the report of section 12.2. The findings of the
review of this plan, their fixes and the tests that cover them are listed in the
Gittern-MTU design review. The following table gives the whole sign-off run of
each level on the databases of release 1.0 (layout runs bank_sram_chains and
top_trunk_route), built from a clean checkout of commit 0bb0626 and run
under the release bars, under which an item on the pending list fails. On
release 1.2's databases (bank_outline and top_m8_gap) the whole runs, with
``--record``, give SIGNOFF PASS at both levels: the bank with 28 checks at
commit 486409b (mutants 28 of 30 and 17 of 20, coverage 98.7 % of lines and
97.5 % of branches, IR drop 0.42 %, setup +66.6 ps, hold +5.4 ps), the top
with 29 (mutants 27 of 30 and 16 of 20, coverage 98.2 % of lines and 96.5 % of branches, IR drop 1.06 %, setup
+11.9 ps, hold +10.8 ps, 308.6 mW with the banks).

=========================  ==============================  ==============================
check                      mtu_bank                        mtu_top
=========================  ==============================  ==============================
verdict                    PASS                            PASS
bench, coverage            pass; 98.4% lines, 97.0%        pass; 97.9% lines, 95.7%
                           branches                        branches
mutants                    pass: 26 of 30, control 18/20   pass: 26 of 30, control 16/20
gate-level bench           pass, synthesized and final     pass, synthesized and final
size                       pass, 25,911 cells              pass, 55,156 cells (112,000)
equivalence, RTL match     pass                            pass
structure, crossings       pass                            pass
placement, macros, grid    pass                            pass
routing, DRC, LVS          pass                            pass
power                      64.4 mW                         308.5 mW, banks included
static IR drop             0.42%, limit 0.5%               1.21%, limit 1.5%
setup, hold slack          +45.8 ps, +9.2 ps               +9.0 ps, +6.7 ps
electrical                 pass                            pass
clocks, constraints        pass                            pass
=========================  ==============================  ==============================

The following table gives the project's own checks on the same release 1.0
databases, from the same checkout of commit 0bb0626. On release 1.2 they
all pass on layout runs bank_outline and top_m8_gap, flat timing's
insertion at 565.4 ps and the drop at the banks' supply pins at 1.10 %.

=============================  ==========================================  ========
check                          result                                      verdict
=============================  ==========================================  ========
four-state reset               every control output known after reset      pass
floorplan and scan targets     both levels, channels 11.88 um              pass
scan shift flush               4 bank chains, 20 top chains, no wrong bit  pass
utilisation, SLVT share        bank 57.9%, SLVT 4.0% and 6.9%              pass
flat timing, slow corner       setup +9.0 ps, hold +35.1 ps                pass
flat timing, fast corner       hold +9.7 ps                                pass
insertion from the clock pin   574.9 ps slow, 369.7 ps fast (limit 595)    pass
skew across banks              15.9 ps at the pins, 63.7 ps over every     pass
                               bank register (limit 100)
clock pin slew, typical        43.1 ps (limit 60)                          pass
handover report                one clock jumper off the trunk layers in    miss
                               the bank, none in the top; padding and
                               reserved tracks clean
=============================  ==========================================  ========

12.4 RTL freeze
---------------

The RTL of both levels is frozen at commit 311cb49, which set MISS_BUFFERS to
2. Every layout and sign-off figure of this document that names run
bank_miss_buffers_2 or top_eco is made from it, and so are the databases of
section 12.3. From this commit on, an RTL change needs a reason from a
report, a review finding or a failing test, and is recorded in the layout
runs.

The sources differ from that commit in three bank modules, the line install
engine, the miss buffers and the lookup pipeline's status, which answer the
double errors in the counter tags (sections 3.2, 5.1 and 5.3). No layout of
this document contains them. Record bank_eco_1_1 gives their cost as a change
of the bank of layout run bank_sram_chains.

12.5 Testbench
--------------

Errors in the SECDED words of the key-ID and counter tag macros are made by
the macros' behavioural models, which flip the bits that the testbench names
in the first stored word at a given set, in any bank and way, whose data bits
match the entry that the testbench expects there. The request list is empty
unless a test fills it, so only the upset tests of the integrity run see a
changed word. A single error must leave the lookup a hit on its schedule with
no metadata read, and a double error must cost exactly one read of the key
table line or the leaf. The integrity run ends with the two double-error
cases of the counter tags (the Gittern-MTU interface specification, section
6.6), after a core reset and a fresh tree.

The evict run checks the victim rule of section 5.3 beside a pinned leaf. A
set of the counter cache is filled in way order, its PLRU bits are pointed at
one page, and that page's key entry is invalidated. A lookup of the page then
holds a miss buffer, and with it the page's leaf, while the testbench
withholds the key table line. A fifth page of the set is installed
meanwhile. Afterwards the pinned page and every page that was not replaced
must hit, so MISSES rises by the fifth page's walk alone. The following table
gives the cases and the outcome required of each.

====  ===  ==========  ==========  ==================================================
bank  set  pinned way  dirty ways  outcome
====  ===  ==========  ==========  ==================================================
0     12   0           1, 3        way 2 replaced, no write-back
1     20   3           0, 2        way 1 replaced, no write-back
2     14   1           2, 3        way 0 replaced, no write-back
3     22   0           1 to 3      exactly one of ways 1 to 3 written back
0     15   2           0 to 3      exactly one of ways 0, 1 and 3 written back
1     27   0           0 to 3      exactly one of ways 1 to 3 written back
====  ===  ==========  ==========  ==================================================

Section 5.3 does not say which dirty way is taken when the PLRU way is
pinned, so the last three cases accept any of them. The RTL takes the lowest
usable way, and a fault that picks another dirty way is not detected.

The latency run also checks the miss timing of the Gittern-MTU interface
specification, section 4.5, cycle for cycle: a lone cold page and a lone key
miss with metadata answers after 20 and 40 cycles and verify answers after
10 and 25, and a third cold page that waits for one of bank 0's two miss
buffers while the two buffers' replays enter the pipeline back to back, in
either order. A buffer that is freed a cycle late moves the third page's
key table read from u+3 to u+4, which the run reports as a failure.

The following table lists the four mutants of the bank's draw that the
testbench does not catch, with the reason for each. The bar allows four.

======  ==================================================================
mutant  reason
======  ==================================================================
5       takes another dirty way when the PLRU way is pinned and several
        dirty ways are usable, which section 5.3 leaves open. With two
        miss buffers at most two ways are unusable when the install
        engine chooses (the page pinned by the other buffer and the page
        in S5, since the engine reads its tags only in a cycle without an
        admission), so at least two dirty ways stay usable and no input
        makes it choose a way that the specification forbids.
9       logically equivalent: a state compare whose changed term is
        already in the same condition
16, 29  change the reset terms of a clock gate and of a held page, which
        are always written before they are read
======  ==================================================================

13 Risks and known weaknesses
=============================

The following table lists the known risks and the answer to each.

=================================================  ===================================================
risk                                               answer
=================================================  ===================================================
trunk to the far bank within 595 ps on layers      hand-built M6/M7 trunk, 574.9 ps to the bank
that give a quarter of M7 away                     registers at the slow corner in flat timing of the
                                                   routed levels (top_trunk_route)
512-bit buses through 12 um channels               no bus runs along a channel, 256-bit beats over the
                                                   north banks on M7 (46% of the free tracks)
ancestor match against 16 walks each cycle         XOR and group test per walk, a second stage if
                                                   placed timing asks for it
tag correction, compare and way select in the      met on the routed bank, +55.5 ps in sign-off from
tag SRAM's read cycle                              the counter tag SRAM; the bank's worst path, +45.8
                                                   ps, starts at a key SRAM (bank_sram_chains)
typical-only SRAM views                            10% derate on macro delays, and figures that rest
                                                   on them marked as estimates
top at 3.5 times its first estimate of 16,000      closed: the plan is corrected to 56,000 cells
cells                                              (section 2.2); the strip was raised to 105 um
top detailed route                                 closed with no violation after M2 rails, pin
                                                   spacing to straps and an incremental global route;
                                                   the last setup and hold misses are repaired by an
                                                   ECO stage on the routed database (top_eco)
hold buffers on about 1,400 SRAM inputs a bank     early SRAM clocks, MISS_BUFFERS checked after the
                                                   first clock tree and hold repair
clock trunk wires stepping off their layers at     trunk route stage: an obstruction at each step and
the grid's via stacks and round the strip's        the net routed again; the top's seven steps cured
clock gates                                        with the double spacing dropped; the bank's flow
                                                   runs one round, which cures the bank's step; the
                                                   top's detailed route closes on the cured bank's
                                                   views since placement blockages keep cells from
                                                   the strap columns and the node SRAMs' pin edges
                                                   (record top_route_room)
clock insertion at the top                         565.4 ps against 595 at the slow corner in flat
                                                   timing on layout run top_m8_gap, after the ECO
                                                   gave the trunk's cells and the strip's late
                                                   branches a faster threshold flavour; the bank
                                                   chains are balanced once more by flavour on the
                                                   final wires (record bank_outline)
drop at the banks' supply pins, own check          7.69 mV (VDD, 1.10%) and 6.63 mV (VSS, 0.95%)
                                                   on top_m8_gap, within the top's 10.5 mV, since the
                                                   M8 straps stand clear of the banks' lowest strap
                                                   pair (section 11.1); sign-off takes those pins as
                                                   ideal; current density in the straps and vias is
                                                   not checked
=================================================  ===================================================

The following table lists the weaknesses of the design as built, found by
reasoning over the RTL. The double errors in the counter tags are run by the
integrity run (section 12.5). The others are covered by no test.

=================================================  ===================================================
weakness                                           effect
=================================================  ===================================================
double error in the counter tag of a dirty leaf    the leaf is lost with the counters that it handed
                                                   out since its last write-back; its set takes no
                                                   leaf until a core reset or a new tree, and every
                                                   miss there is answered integrity error, pages that
                                                   were never lost included, since the bank cannot
                                                   tell which page the leaf held (section 5.3)
double error in the counter tag of a leaf that a   the buffer's requests not yet answered get
miss buffer holds for its replay                   integrity error, also when the leaf was clean and
                                                   could be read again (section 5.1)
no interrupt for a lost leaf                       IRQ_STATUS and ERROR_LEAF stay unchanged, since a
                                                   bank has no port to report an event; software
                                                   sees the response status and ERRORS only
triple error in a counter tag word                 can read as a valid tag of another page; outside
                                                   what the code detects
no scrubbing of the SECDED tags                    a corrected single error stays in the macro, and
                                                   a second upset in the word makes a double error
abandoned write-back (verify failure or read       the dirty leaf is lost and the tree in DRAM no
error during a write-back)                         longer matches its counters; one integrity event
                                                   is raised, and software must treat the tree as
                                                   broken and start a new one
page key invalidation                              clears both ways of the page's set, so another
                                                   page's entry is read again (cost only)
write-backs one at a time                          10 writes and 9 signs each, so a run of dirty
                                                   evictions is bounded by the metadata and verify
                                                   ports
no flush of dirty leaves                           a core reset or a new tree loses them, and the
                                                   roots read back before it cover only written-back
                                                   leaves
root writes in a running tree                      writing all 16 roots starts a new tree and drops
                                                   the dirty leaves, even when every root keeps its
                                                   present value; fewer root writes keep the cached
                                                   leaves, which are then verified against the
                                                   changed roots
walks 8 to 15 idle with two miss buffers a bank    at most 8 leaf misses are in flight and walks are
                                                   taken lowest first, so half of the walk registers
                                                   never start and cost area only
same-page request with both miss buffers busy      waits in the input slots like a new page, since
                                                   admission keeps a free buffer for every request,
                                                   so a burst over a cold page stalls behind a second
                                                   miss; once the page's buffer has been freed, a
                                                   waiting request whose leaf is missing makes a walk
                                                   of its own, which reads the leaf again, so a leaf
                                                   that failed for the merged requests can pass for
                                                   it (section 5.1)
key invalidation during a replay                   a replay checks its key by the buffer's key state
                                                   as it is when it reaches S5, so an invalidation
                                                   that applies while the replay is between the
                                                   replay register and S5 is missed, and the request
                                                   is answered ok with the old key slot; found by
                                                   reading the RTL and in a directed run outside the
                                                   testbench (10 of 180 requests), not mended
a buffer kept for its repeated key read            a buffer with no request left stays until its
                                                   key table read returns, so admission may wait one
                                                   key table round trip longer after an invalidation
=================================================  ===================================================
