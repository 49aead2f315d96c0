=====================================================
Gittern-MTU interface specification
=====================================================

1 Design
========

The unit returns, for every 64-byte line that the CXL.mem transaction layer
reads or writes, the tenant's key slot and the line's encryption counter. Keys
come from a key table in DRAM, cached per page. Counters are split counters
held in the leaves of an 8-ary integrity tree in DRAM, cached per page and
verified against the tree through the crypto engine. This document gives
everything that can be seen at the ports and registers of ``mtu_top``. All
figures are in clk cycles unless a unit is given.

2 Ports
=======

2.1 Clock, reset and scan
-------------------------

The following table lists the clock, reset and scan ports.

================  ===  =====  ==========================================
port              dir  width  description
================  ===  =====  ==========================================
clk               in   1      core clock, 800 MHz
rst_n             in   1      core reset, active low, asynchronous assert
scan_en           in   1      scan shift enable
scan_mode         in   1      scan mode: holds both resets inactive
scan_in           in   20     scan chain inputs
scan_out          out  20     scan chain outputs
================  ===  =====  ==========================================

In functional operation scan_en and scan_mode are 0. Chains 0 to 15 pass
through the four banks (chains 4b to 4b+3 through bank b), chains 16 to 18
hold the top's core-clock registers and chain 19 its APB-clock registers. The
chains are stitched in layout, so in the RTL scan_out is always 0.

2.2 Lookup requests
-------------------

The read port (prefix ``cxl_rd_req_``, west edge) and the write port
(``cxl_wr_req_``) have the same signals. The following table lists them.

=========  ===  =====  ==================================================
signal     dir  width  description
=========  ===  =====  ==================================================
valid      in   1      request valid
ready      out  1      request accepted when valid and ready are high
addr       in   52     byte address of the line; bits 5:0 are ignored
tenant     in   12     tenant ID of the requester
tag        in   10     requester's tag, returned in the response
=========  ===  =====  ==================================================

2.3 Lookup responses
--------------------

The read response port (``cxl_rd_rsp_``, north edge) answers read requests
and the write response port (``cxl_wr_rsp_``) answers write requests. The
following table lists their signals.

=========  ===  =====  ==================================================
signal     dir  width  description
=========  ===  =====  ==================================================
valid      out  1      response valid
ready      in   1      response taken when valid and ready are high
tag        out  10     tag of the request
key_slot   out  6      key slot of the page's owner
major      out  64     major counter of the line's counter
minor      out  7      minor counter of the line's counter
status     out  3      outcome, section 4.3
reencrypt  out  1      the page must be re-encrypted, section 5.3
=========  ===  =====  ==================================================

The response fields hold their values while valid is high and ready is low.

2.4 Verify port
---------------

The verify port (``vfy_``, north edge) connects to the crypto engine. The
following table lists its signals.

==============  ===  =====  ================================================
signal          dir  width  description
==============  ===  =====  ================================================
req_valid       out  1      request valid
req_ready       in   1      request taken when valid and ready are high
req_op          out  1      0 verify, 1 sign
req_id          out  5      request ID, unique among outstanding requests
req_level       out  4      0 leaf, 1 to 8 tree level L1 to L8
req_addr        out  28     index of the line within its level
req_line        out  512    the line
req_mac         out  64     the MAC to check (verify), else 0
req_parent      out  56     the parent counter of the line
rsp_valid       in   1      response valid, always taken
rsp_id          in   5      ID of the request answered
rsp_pass        in   1      verify: the MAC matched; sign: don't care
rsp_mac         in   64     sign: the new MAC; verify: don't care
==============  ===  =====  ================================================

The request fields hold their values while req_valid is high and req_ready
is low. Every request gets exactly one response, in any order, at least one
cycle after it was taken. The following table gives the IDs that the unit
uses, so that at most 18 requests are outstanding.

=====  ==============================================================
ID     requests
=====  ==============================================================
0-15   verify requests of the 16 leaf walks
16     verify requests of the write-back
17     sign requests of the write-back
=====  ==============================================================

A verify request of a node carries the node's own MAC field (bits 511 to 448)
in req_mac, and one of a leaf the MAC from its leaf-MAC line. A sign request
carries req_mac = 0. No request of either kind carries a zero parent
counter.

The MAC of a leaf covers its whole line, and the MAC of a node covers bits
447:0 of its line, each with the line's level, index and parent counter.
Bits 511:448 of a node hold its MAC and are not covered, so a node is signed
with its old MAC in them and verified with the new one.

2.5 Metadata port
-----------------

The metadata port (``mdp_``, east edge) connects to the DRAM scheduler. The
following table lists its signals.

==============  ===  =====  ================================================
signal          dir  width  description
==============  ===  =====  ================================================
req_valid       out  1      request valid; sent only with a credit in hand
req_write       out  1      1 write, 0 read
req_addr        out  32     {region[3:0], index[27:0]}, section 6.1
req_id          out  6      read ID, unique among outstanding reads
req_wdata       out  512    write data
req_credit      in   1      one credit returned per cycle in which it is high
rsp_valid       in   1      read response valid, always taken
rsp_id          in   6      ID of the read answered
rsp_rdata       in   512    read data
rsp_error       in   1      the read failed; rsp_rdata is meaningless
==============  ===  =====  ================================================

The unit holds 8 credits after reset and spends one on every request. Every
read gets exactly one response, in any order. Writes get none. The scheduler
must return in every read the data of every write to that line that it took
before the read. The following table gives the IDs that the unit uses.

=====  ==============================================================
ID     requests
=====  ==============================================================
0-15   reads of the 16 leaf walks (tree lines, leaf-MAC lines, leaves)
16     reads of the write-back (tree lines, leaf-MAC lines)
32-39  key table reads, two a bank
0      every write
=====  ==============================================================

Writes take the port before reads, and reads of walks and key table reads
take turns after them. The unit never reads a tree line, leaf or leaf-MAC line
whose parent counter is zero (section 6.3).

2.6 APB
-------

The APB port (``apb_``, south edge) follows the AMBA APB protocol with wait
states and error response. The following table lists its signals.

==========  ===  =====  ==================================================
signal      dir  width  description
==========  ===  =====  ==================================================
pclk        in   1      APB clock, 100 MHz, asynchronous to clk
presetn     in   1      APB reset, active low, asynchronous assert
psel        in   1      select
penable     in   1      access phase
pwrite      in   1      write
paddr       in   12     byte address; bits 1:0 are ignored
pwdata      in   32     write data
prdata      out  32     read data, valid while pready is high
pready      out  1      transfer completes in this cycle
pslverr     out  1      transfer failed, section 8.2
irq         out  1      interrupt, level, section 8.4
==========  ===  =====  ==================================================

3 Address map of the protected memory
=====================================

A request address splits as in the following table.

==============  =========  =================================================
field           bits       use
==============  =========  =================================================
range           51:40      must be zero, else the request is out of range
page            39:12      page index (28 bits), leaf index of its counters
bank            13:12      bank that holds the page's key entry and leaf
line            11:6       line within the page, selects the minor counter
==============  =========  =================================================

Everything that belongs to one page lives in one bank.

4 Lookup protocol
=================

4.1 Normal operation
--------------------

A request is accepted in a cycle in which its port's valid and ready are both
high. Each port accepts at most one request a cycle, and the two ports can
accept together. Every accepted request gets exactly one response on the
response port of its kind, carrying its tag. Responses return out of order.
The requester should keep tags unique among its outstanding requests of one
port; the unit does not check them.

A read returns the counter under which the line is encrypted. A write
returns the counter under which the new data must be encrypted, section 5.

4.2 Order
---------

Requests to one page take effect in the order in which they were accepted,
and a read and a write accepted in the same cycle for the same page are taken
read first. Requests to different pages of a bank take effect in acceptance
order too, except that a hit may take effect before an earlier request that
waits for a miss. The only state that two pages share is their bank's
re-encryption entry (section 5.3). When two writes of different pages of one
bank would each overflow, and the later one was accepted while the earlier
one waited for a miss, which of them takes the entry is free; the other gets
retry. The following table gives the outcome where requests meet on one
resource.

==========================================  ===============================================
case                                        outcome
==========================================  ===============================================
read and write of one line in one cycle     the read returns the counter before the write
write, then a read of the same line         the read returns the write's counter
requests to a page whose leaf is missing    merged into the page's miss buffer while
                                            the bank has a miss buffer free, and
                                            performed in acceptance order when the
                                            leaf arrives; otherwise as below
requests to other pages during a miss       performed at once if they hit; their
                                            responses may overtake the miss
two writes to one line                      each returns a distinct counter, in order
==========================================  ===============================================

Responses of one port can leave in any order; only the counters follow the
order above.

A request to a page whose leaf is missing that finds both miss buffers of its
bank busy (section 4.5) is not merged. It waits in the bank's input slots
until a buffer is free, and then merges if the page's buffer is still busy.
If the page's buffer has been freed by then, the request is looked up again.
It hits if its key entry and leaf have been installed, and otherwise makes a
miss of its own, which reads the leaf again. A leaf that failed verification
for the merged requests can therefore pass for it.

4.3 Status
----------

The status field takes the values in the following table. The checks are
made in the order of the table, and the first that applies gives the status.
A request whose key entry the unit holds and which faults is therefore
answered key fault even when its leaf failed. For every status other than ok
the fields key_slot, major, minor and reencrypt are zero, and no counter
changes.

=====  ================  =====================================================
value  name              condition
=====  ================  =====================================================
4      uninitialised     the enable bit (CTRL.enable) is 0
1      key fault         out of range; or the page's key table entry is not
                         valid; or its owner is not the request's tenant
2      integrity error   the page's leaf or one of its tree nodes failed
                         verification, or a metadata read for it failed,
                         the read of its key table line included; or its
                         bank lost a leaf to a double error in a counter tag
                         (section 6.6)
3      retry             a write would overflow a minor while the bank's
                         re-encryption entry is busy (section 5.3)
0      ok                the lookup succeeded
=====  ================  =====================================================

A request accepted while CTRL.enable is 0 is answered uninitialised with the
latency of a hit (section 4.4), without any metadata or verify traffic, when
no request accepted before the last change of CTRL.enable is still
outstanding. A request that is in flight while CTRL.enable changes may be
answered either way.

4.4 Latency and throughput
--------------------------

The crossbar forwards one request to each bank a cycle, the oldest first and
a read before a write of the same cycle. A request meets no bank conflict when
it is forwarded to its bank in the cycle after it is accepted and the bank
takes it into its pipeline at once. It meets a conflict when any of the
following holds:

- an earlier request for the same bank is still waiting when it is accepted;
- it is a write, and the read port accepts a request for the same bank in the
  same cycle;
- in the cycle after its acceptance its bank has no free input slot, because
  the four requests last sent to the bank have not all entered its pipeline;
- its response port is not open in the cycle of its acceptance;
- it enters its bank's pipeline right behind a write, as when a write for the
  same bank was accepted in the cycle before it, while the bank's write
  buffer holds lines of four pages other than that write's page that have
  not yet been copied into its counter cache.

Every write answered ok puts its page's leaf line into the bank's write
buffer, which holds four lines, one a page. The lines are copied into the
bank's counter cache one a cycle in buffer order, each in a cycle in which
the bank's pipeline reads no leaf from the same pair of cache ways (ways 0
and 1, or 2 and 3), as in every cycle without a lookup in the bank. A write
two places ahead of the request counts in the last condition too, when its
page has no line in the buffer yet. Under back-to-back hits to one pair of
ways a line can wait for any number of cycles, so no fixed count of cycles
bounds the condition. It can hold only after writes of at least four pages
of the bank other than the page of the write just ahead of the request, and
the request held back can be a read or a write.

A response port is open in a cycle when the response that the port held in
the cycle before was taken (or valid was low), every response of an earlier
conflict-free request that has reached the port has been sent, and no other
response has found the port open and lost it to conflict-free responses in
each of the last 255 cycles. A request accepted while its port is not open
is answered like one that met a conflict.

A hit is a request whose key entry and leaf are both cached in the bank and
whose page has no miss in progress. A hit that meets no bank conflict is
answered 7 cycles after acceptance: if it is accepted in cycle t, its response
is valid in cycle t+7. The bound is 8 cycles. It holds while the response
port's ready is high from the acceptance to the response, and while the bank
is not busy with other work: no fill, eviction, key install or key
invalidation is being written into it, no merged request of the bank waits to
be replayed, and a miss buffer and a request slot are free beyond those that
the two requests ahead of it in the bank's pipeline may take. Each of those
that misses its key entry or leaf may take one of each, with CTRL.enable at 0
too. After ready has been low, responses of conflict-free requests already in
flight wait at the port, so they may take longer, and the port is not open
until they have been sent. Other responses may take longer; section 4.5
gives the timing of misses.

With ready high on both response ports in every cycle, a port is always open
unless a delayed response has lost it 255 times in a row, so only the other
four conditions remain.

The unit sustains at least 1.5 lookups a cycle, and up to 2, on a stream of
hits spread evenly over the four banks, with both response ports ready.

Each port has a request queue of 4 entries. A request waits in it until its
bank can take it; requests for other banks behind it are not held up. ready
is low while the queue is full, while the core reset is asserted, and until
the unit has finished initialising after it (section 9).

4.5 Miss latency
----------------

The figures of this section hold under the following conditions. Every
metadata read is answered D cycles after it was sent: mdp_rsp_valid is high
for it in cycle r+D when mdp_req_valid carried it in cycle r. Every verify
request is answered V cycles after it was taken, in cycle q+V for a request
taken in cycle q. The scheduler returns each metadata credit two cycles after
the request that spent it, vfy_req_ready and the ready of both response ports
are high, and the request meets no bank conflict (section 4.4) in a unit that
is otherwise idle: no other lookup, fill, eviction, write-back, key install or
key invalidation is in progress.

Two kinds of miss are timed. A cold page is one whose key entry and leaf its
bank does not hold, whose leaf has a non-zero counter in its L1 node, and
whose L1 node and leaf-MAC line the unit holds verified, for instance because
another page of the same L1 node was read before. A key miss is a request
whose leaf its bank holds but whose key entry it does not, for instance after
a key invalidation of the page (section 8.3). The following table gives, for
a request accepted in cycle t, the cycles in which the metadata and verify
ports carry its requests and in which its response is valid, as formulas and
for two pairs of delays.

==============================  ===========  ===========  ===========  ===========
event                           cold page    cold page    cold page    key miss
                                             D=20, V=10   D=40, V=25
==============================  ===========  ===========  ===========  ===========
key table read sent             t+9          t+9          t+9          t+9
leaf read sent                  t+40         t+40         t+40         none
verify request of the leaf      t+47+D       t+67         t+87         none
response valid                  t+73+D+V     t+103        t+138        t+22+D
==============================  ===========  ===========  ===========  ===========

A key miss is thus answered in cycle t+42 with D = 20 and in t+62 with
D = 40. A walk that must also read tree nodes or the leaf-MAC line takes
longer: by a read and a verification for each tree node that the unit does not
hold, and by a read if it does not hold the leaf-MAC line.

Each bank has two miss buffers, one for each page with a miss in progress. A
cold page that finds both taken waits in the bank's input slots, and the
requests for the bank behind it wait too (section 4.4). A buffer is free
again in the fourth cycle after the last replay of its page has entered the
bank's pipeline, whether or not a replay of the other buffer follows in the
next cycle. A waiting request is taken into the pipeline in that cycle, unless
a replay is waiting, which goes first. When the bank's earlier responses have
left, the response of that last replay is valid three cycles later, in the
seventh cycle after the replay entered. So if it is valid in cycle u, a
waiting cold page has the timing of a cold page accepted in cycle u-6: its
key table read is sent in cycle u+3, its leaf read in u+34, and its response
is valid in u+67+D+V. This holds also when the two buffers' replays enter the
pipeline back to back and their responses are valid in cycles u and u+1.

The following table gives two examples in bank 0 with D = 20 and V = 10, all
requests on the read port. In each, a cold page accepted in cycle t takes the
bank's first buffer, a key miss takes the second and a third, cold page then
waits. In the first example the key miss is accepted in t+61 and the third
page in t+96: the key miss's key entry is installed in the cycle of the first
page's leaf, and the first page's replay enters the pipeline first, since of
two buffers ready together the first goes first. In the
second example they are accepted in t+67 and t+68: the key miss's key entry is
installed one cycle before the first page's leaf, and the key miss's replay
enters first. In both the second replay follows in the next cycle. In the
second example the first page is answered later than a cold page alone,
because the waiting page holds the bank's tag memories, which the leaf and key
installs then get only after seven cycles of waiting.

======================================  ==========  ==========  ==========
event                                   first       second      from u
======================================  ==========  ==========  ==========
first answer of the two buffers         t+103       t+109       u
second answer                           t+104       t+110       u+1
third page's key table read sent        t+106       t+112       u+3
third page's leaf read sent             t+137       t+143       u+34
third page answered                     t+200       t+206       u+97
======================================  ==========  ==========  ==========

5 Counters
==========

5.1 Counter of a line
---------------------

The leaf of page P holds a 64-bit major and 64 seven-bit minors, one per line.
The counter of line j is {major, minor[j]}. After the tree is started
(section 7.3) every leaf is zero.

5.2 Reads and writes
--------------------

A read of line j returns {major, minor[j]} and changes nothing.

A write of line j with minor[j] below 127 increments minor[j] and returns the
new {major, minor[j]}.

5.3 Minor overflow and re-encryption
------------------------------------

A write of line j with minor[j] equal to 127 overflows. If the bank's
re-encryption entry is free, the write increments the major, clears all 64
minors, and returns {major + 1, 0} with reencrypt set. The old major and the
old 64 minors are kept in the bank's re-encryption entry for page P, with
line j marked as rewritten. The software that receives reencrypt must
rewrite every line of the page.

While the entry holds page P:

- a read of a line of P that is not marked returns its old counter
  {old major, old minor}, since its data is still encrypted under it;
- a read of a marked line returns its current counter;
- a write of any line of P increments its current minor as in section 5.2,
  returns the new counter and marks the line;
- when all 64 lines are marked the entry becomes free.

Nothing else frees the entry but a core reset or a new tree (section 7.3).
Until all 64 lines are marked, the page's key table entry must therefore stay
valid with its owner, and every rewrite that is not answered ok must be sent
again. Otherwise every write of the bank that would overflow gets retry until
a core reset or a new tree.

Each bank has one entry. While it is busy, every write that would overflow a
minor is refused with status retry and changes nothing, whether its page is
P or another page. A write that does not overflow proceeds.

reencrypt is 1 only in the response of the write that overflows and takes the
entry. It is 0 in every other response, lookups of page P while the entry
holds it included.

6 Integrity tree
================

6.1 Metadata regions
--------------------

Tree lines, leaf-MAC lines and key table lines are addressed on the metadata
port by region and index, as in the following table. The scheduler maps them
to DRAM.

======  ==============  =====================  ================================
region  contents        index                  lines
======  ==============  =====================  ================================
0       leaf            page (28 bits)         2^28
1       leaf MAC        page >> 3              2^25
2 to 9  L1 to L8 node   page >> (3k) at level  2^25 down to 16
                        k = region - 1
15      key table       page >> 4              2^24
======  ==============  =====================  ================================

6.2 Line layouts
----------------

A leaf is two 256-bit halves. Half h (bits 256h+255 to 256h) holds bits
32h+31 to 32h of the major in its low 32 bits, then minors 32h to 32h+31,
seven bits each, minor 32h+m at bits 256h+32+7m+6 to 256h+32+7m.

A node at level k holds eight 56-bit counters, counter c at bits 56c+55 to
56c, and its MAC in bits 511 to 448. Counter c of node n at level k is the
parent counter of child 8n+c at level k-1 (a leaf for k = 1).

A leaf-MAC line holds the MACs of the eight leaves 8n to 8n+7, the MAC of
leaf 8n+c at bits 64c+63 to 64c.

A key table line holds 16 entries of 32 bits, the entry of page p at bits
32(p mod 16)+31 to 32(p mod 16). An entry holds the owner tenant in bits
11:0, the key slot in bits 17:12 and a valid bit in bit 18. Bits 31:19 are
ignored.

The 16 root counters, one per L8 node, are in registers (section 8).

6.3 Verification
----------------

Every leaf and node that the unit reads is verified against its parent
counter before use, top-down from the lowest ancestor that the unit holds as
verified, or from a root counter:

- If the parent counter is zero, the line has never been written. The unit
  takes it as all zeros, makes no verify request and does not read it. A
  leaf-MAC line is read for a leaf miss only when the leaf's counter in its
  L1 node is non-zero, and for a write-back only when some counter of the L1
  node is non-zero. Otherwise it is taken as all zeros.
- Otherwise it reads the line and sends a verify request: level and index of
  the line, the line, the parent counter, and for a leaf the MAC from its
  leaf-MAC line (for a node, req_mac is the line's own MAC field). A line
  that fails, or whose metadata read returns an error, is dropped, and the
  walk that read it ends. Every request merged into that walk's miss buffer
  is answered with status integrity error, IRQ_STATUS.integrity is set, and
  the walk's leaf index is recorded in ERROR_LEAF.
- Leaf-MAC lines and key table lines are not verified.

No verification uses a parent counter whose update (section 6.4) has not
finished. The parent counter in a verify request (vfy_req_parent) is the
counter's value when the request is sent, so an increment made after the unit
first read the counter is included.

6.4 Write-back
--------------

A leaf that has been written by a lookup is dirty. When its bank evicts it,
the unit writes it back through the tree in this order:

1. The leaf's L1 counter is incremented (the L1 node is read and verified
   first if not held).
2. The leaf is signed with the new counter, the MAC goes into its leaf-MAC
   line, and the leaf and the leaf-MAC line are written.
3. For k = 1 to 8 in turn: the counter of node k in its parent (level k+1,
   or its root counter for k = 8) is incremented, node k is signed with the
   new value, the MAC goes into the node's MAC field, and the node is written.

Each sign request carries the line, its level and index, and the new parent
counter. All write-backs are done one at a time, each to the root before the
next starts, so every node the unit holds matches DRAM. The metadata writes of
one write-back are, in this order, the leaf, its leaf-MAC line and the nodes
L1 to L8 of the leaf, and no other write comes between them (reads can). Each
write-back increments exactly one counter in each of the eight nodes, the
counter of the child on the leaf's path, by exactly 1, and the leaf's root
counter by 1. The other counters of a node are written unchanged, and the
leaf-MAC line changes only in the leaf's MAC.

From the grant of a bank's write-back, a counter miss of that page waits until
the leaf's metadata write has been taken before it uses any node or root
counter, zero counters included. A read of a node or leaf-MAC line that is
being written back waits until its metadata write has been taken. A line is
being written back from the write-back's fetch of it until its write has
been taken. A node is fetched just before one of its counters is incremented
(steps 1 and 3), and the leaf-MAC line after the leaf's write (step 2).
Lookups therefore return the written-back counters.

A verification that needs a counter that has been incremented waits until
the write of the counter's node has been taken, or for a root counter the
write of its L8 node. A walk that copied another counter of the node before
the increment may use its copy meanwhile. A root counter write from the
registers (section 8.2) in the same cycle as an increment of that root takes
effect, and the increment is lost.

If a verification fails or a metadata read returns an error during a
write-back, the write-back is abandoned. Its leaf is lost if it has not been
written yet, IRQ_STATUS.integrity is set once with the leaf in ERROR_LEAF, and
no lookup response reports it. The tree in DRAM may then disagree with its
counters, and software must treat it as broken: reset the core and start a new
tree.

6.5 Key table
-------------

A key entry miss reads the page's key table line. Key table lines are not
cached by the unit beyond the entry of the page that missed. If the read
returns an error, the requests waiting for the entry are answered with status
integrity error, IRQ_STATUS.integrity is set, and the page is recorded in
ERROR_LEAF.

6.6 Counter tag errors
----------------------

Each bank keeps the tag of every cached leaf in SRAM under a code that
corrects one bit error and detects two. A single error is corrected at each
read and changes nothing at the ports. A double error makes the tag
unreadable: the bank no longer knows which page the leaf belongs to, and the
leaf is lost. A leaf's counter set is bits 6:2 of its page index, so each
bank has 32 sets of four leaves.

- Clean leaf: no lookup has written it since it was read. It matches DRAM,
  so nothing is lost. A later lookup of its page misses and reads it again.
- Replay after the loss: a request that waits in a miss buffer is answered
  from the leaf read for it. If that leaf is lost before the request is
  answered, the request gets integrity error and changes no counter. So does
  every later request of that buffer.
- Dirty leaf: a lookup has written it since it was read, so it holds counters
  that DRAM does not. From the loss until a core reset or a new tree
  (section 7.3), its set takes no new leaf. A request whose page has no leaf
  in the bank, and whose page falls in that set, gets integrity error once
  its leaf walk has ended. This includes the lost leaf's own page. MISSES
  counts the walk, and the leaf that the walk read is dropped. No counter of
  such a page is handed out. Lookups of the pages that the set's other leaves
  hold are answered as before. The lost leaf is not written back, so the tree
  in DRAM keeps it as of its last write-back.

A response with status integrity error is counted in ERRORS, as every such
response is. IRQ_STATUS and ERROR_LEAF do not change in these cases. They
record the tree unit's integrity events (section 8.4), and a bank has no port
to report one. Software learns of a lost leaf from the response status and
from ERRORS.

Once a dirty leaf is lost, the counters that it handed out since its last
write-back exist nowhere else. Data written under them cannot be read back
with the right counter. Software must treat the tree as broken, as after an
abandoned write-back (section 6.4): reset the core and start a new tree
(section 7.3). The core reset's tag sweep clears the set, and so does the
drop at the start of a new tree.

A triple error can read as a valid tag of another page. That is outside what
the code detects and is not handled.

7 Resets and start-up
=====================

7.1 Core reset
--------------

rst_n is asserted asynchronously and released inside the unit through a
synchroniser on clk. It must be held low for at least 40 ns with both clocks
running (32 clk cycles and 4 apb_pclk cycles), which clears every pipeline,
queue and handshake of the core domain and the core half of the APB
crossing.

cxl_rd_req_ready, cxl_wr_req_ready, cxl_rd_rsp_valid, cxl_wr_rsp_valid,
vfy_req_valid and mdp_req_valid fall as soon as rst_n is asserted, without
waiting for a clock edge. While the core is in reset and until it has
finished initialising (section 9) the request ready outputs stay low, no
response, metadata request or verify request is valid, and every APB access
completes with pslverr and has no effect, ID included. An APB access in flight
when rst_n is asserted has pready high from the third apb_pclk edge after the
assertion at the latest, with pslverr unless the core's answer reached the
APB half before the reset did.

The request ready outputs stay low for at least 256 cycles after the release
and rise within 310, counted from the first rising edge of clk at which rst_n
is high. STATUS.ready then reads 1.

A core reset discards every outstanding lookup (no response follows), every
cached key entry and counter line, dirty ones included, and the root
counters, and clears CTRL. The partners of the metadata and verify ports
share rst_n and drop their outstanding transfers and credits with it; the
unit restarts with 8 metadata credits.

After a core reset every lookup is answered with status uninitialised until
software writes the root counters and sets CTRL.enable (section 7.3).

7.2 APB reset
-------------

apb_presetn is asserted asynchronously and released through a synchroniser
on apb_pclk. It must be held low for at least 40 ns with both clocks
running. It resets the APB half of the crossing: an APB transfer in progress
is abandoned, and a core register write that it carried is applied whole or
not at all, and at most once. The core keeps running on its last
configuration, and its registers keep their values. apb_pready falls as soon
as apb_presetn is asserted and stays low while the APB domain is in reset.
apb_irq falls at the first apb_pclk edge after apb_presetn is asserted, stays
low during the APB reset and follows the core again after it.

7.3 Start of a tree
-------------------

Software starts a tree in three steps, with or without a core reset before
them:

1. Clear CTRL.enable, unless it is already 0, and read STATUS until bit 1
   (tree idle) is 1.
2. Write the 16 root counters with zero, or with the values saved with a tree
   that it restores.
3. Set CTRL.enable.

With zero roots every line of the tree reads as {major 0, minor 0} until it is
first written, and no tree line or leaf-MAC line is read over the metadata
port until it has been written back.

Writing all 16 roots while CTRL.enable is 0 starts a new tree: the ROOT_HI
write that completes the last of them makes every bank drop its cached
leaves, dirty ones included and without write-back, its key entries and its
re-encryption entry, and the node cache holds no line. A set that lost a dirty
leaf (section 6.6) takes leaves again. From the write that sets CTRL.enable
on, every lookup is answered from the new tree, and nothing of the previous
tree (leaf, node, dirty counter, key entry, re-encryption entry or write-back)
is used or written to memory. IRQ_STATUS, ERROR_LEAF and the statistics
counters keep their values.

That write ends only when the drop has ended in every bank (section 8.2).
Lookups that reach a bank during the drop wait in its input slots until it
has ended and are then answered uninitialised. After a core reset the banks
hold no entry, so the 16 writes find nothing to drop and end at once.

Writing fewer than 16 roots while CTRL.enable is 0 changes those roots in the
tree that is there and drops nothing, and so does clearing and then setting
CTRL.enable with no root written in between: every cached entry is kept, and
the tree goes on as before. The unit has no
command to write back its dirty leaves, so root counters read while it runs
match DRAM only for the leaves already written back.

8 Registers
===========

8.1 Map
-------

All registers are 32 bits wide and live in the core domain. The following
table lists them; offsets are byte addresses on paddr.

=============  ============  ======  =============================================
offset         name          access  contents
=============  ============  ======  =============================================
0x000          ID            RO      0x4D54_5501
0x004          CTRL          RW      bit 0 enable
0x008          STATUS        RO      bit 0 ready (sweep done), bit 1 tree idle,
                                     bit 2 key invalidation busy
0x00C          IRQ_STATUS    W1C     bit 0 integrity error
0x010          IRQ_ENABLE    RW      bit 0 integrity error
0x014          ERROR_LEAF    RO      leaf index of the last integrity error
0x018          KID_PAGE      RW      page index for a key invalidation
0x01C          KID_CMD       WO      bit 0 invalidate KID_PAGE, bit 1 invalidate
                                     all, reads 0
0x020          LOOKUPS       RO      responses taken, both ports, wraps
0x024          MISSES        RO      leaf walks started, wraps
0x028          ERRORS        RO      responses taken with status integrity
                                     error, wraps
0x02C          RETRIES       RO      responses taken with status retry, wraps
0x100 + 8r     ROOT_LO r     RW      root counter r, bits 31:0
0x104 + 8r     ROOT_HI r     RW      root counter r, bits 55:32 in bits 23:0
=============  ============  ======  =============================================

Unlisted offsets read as 0 and ignore writes. Reset values are 0 except ID.
Bits 1:0 of paddr are ignored.

STATUS bit 1 reads 1 while neither the tree unit nor any bank has a walk,
metadata read, fill, leaf install or write-back under way. With CTRL.enable at
0 no lookup starts a miss, so the bit reaches 1 and stays there. Taken writes
of all 16 roots start a new tree (section 7.3).

A response is taken in a cycle in which its port's valid and ready are both
high. MISSES counts every leaf walk started for a counter miss, those that read
no line because of a zero counter included. The four counters are cleared by
the core reset, and a read returns their exact value one clk cycle before the
core completes the access. A read of ROOT_LO returns the low half of the root
counter as it is, not a low half held for a later ROOT_HI write. CTRL and
IRQ_ENABLE read back bit 0 as written, KID_PAGE bits 27:0 as written, and
ROOT_HI the root counter's bits 55:32 in bits 23:0. Their other bits read 0,
and so do bits 31:28 of ERROR_LEAF.

8.2 Errors and wait states
--------------------------

Every access crosses to the core domain and takes wait states (pready low)
until the core has answered. An access completes with pslverr set, and has no
effect, in the following cases:

- the core domain is in reset or has not finished initialising (section 7.1);
- it writes a ROOT register while CTRL.enable is 1 or STATUS bit 1 (tree
  idle) is 0;
- it writes KID_CMD while an invalidation is busy.

A read that completes with pslverr returns 0. A refused ROOT write changes
nothing, neither the root counter nor the ROOT_LO value held for its ROOT_HI.

The ROOT_HI write that completes the 16 roots starts the drop of section
7.3 and ends when every bank has finished it. The core acknowledges
it 263 clk cycles after carrying it out, against one cycle for other accesses,
so it completes about 262 clk cycles later than they do. A key invalidation
that is busy delays it further, since each bank finishes that first. No other
access is carried out in the meantime. If an APB reset abandons the write, the
drop still runs to its end, and the next access waits for it.

A ROOT_LO write is held for its own root until the ROOT_HI write of the same
root, and the pair then updates the root counter in one step. A ROOT_LO write
to another root replaces the held one. A ROOT_HI write without a held ROOT_LO
of the same root keeps the root's current low half.

8.3 Key invalidation
--------------------

Writing KID_CMD starts an invalidation of the key entry of the page in
KID_PAGE (bit 0) or of every key entry (bit 1). When both bits are set, bit 1
wins, and a write with neither bit set does nothing. STATUS bit 2 is 1 until
the invalidation has finished. After it has finished no lookup uses a key
entry, or a key table line, read before the command was written. A one-page
invalidation also removes the entry of any other page cached in the same
key-ID set (pages whose indices agree in bits 9:2), and leaves every other
key entry cached. Key table
reads in flight when it starts are repeated. An invalidation of every entry
holds the lookups of each bank for 256 cycles.

8.4 Interrupt
-------------

irq is high while IRQ_STATUS and IRQ_ENABLE share a set bit. IRQ_STATUS is set
by each integrity event, which is an integrity error found on a fill or an
abandoned write-back (section 6.4). A leaf lost to a counter tag error
(section 6.6) is no integrity event and leaves IRQ_STATUS as it is. An event
in the same cycle as a write that clears IRQ_STATUS wins, and the bit stays
set. irq is driven by the second flop of a two-flop synchroniser on apb_pclk,
so it follows IRQ_STATUS and IRQ_ENABLE within one clk cycle and two apb_pclk
cycles. It rises no later than 400 clk cycles after the first response with
status integrity error of an event, with IRQ_ENABLE set.

9 Initialisation sweep
======================

After the core reset is released every bank clears its key-ID and counter tags
in 256 cycles, and the tree unit its node-cache line states. Requests are
accepted once every bank has finished and the tree unit has been idle once,
within the bounds of section 7.1.
