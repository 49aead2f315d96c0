=====================================================
Gittern-MTU tree protocol model checks
=====================================================

1 Design
========

The ordering and replay rules of the integrity-tree update are checked on two
Murphi models before the tree unit's RTL is written. The message model
(``formal/tree_messages.m``) contains every party of the protocol and the
messages between them. The pipeline model (``formal/node_pipeline.m``) runs the
node-cache update pipeline cycle by cycle with all of its tables. Both are
explicit-state models of the smallest tree on which two misses and a
write-back collide, and both are checked exhaustively by rumur with two
threads. ``make model`` (defined in ``formal/model.mk``) generates, compiles and runs
them under ``build/model/`` and fails if either reports an error or does not
finish within 300 s. It runs outside CI.

Both models share one memory picture. Leaves 0 and 1 are the pages of banks 0
and 1, they share L1 node 0, and node 0's parent is root counter 0. Node 0, its
leaf-MAC line and both leaf landings map to one node-cache set of two ways, as
leaves 0, 64, 128 and node 0 do in the real cache. The metadata port is
faithful: a read returns the data of every write taken before it. A MAC is
modelled as the pair (line contents, parent counter) that it signs, so a
verification fails exactly when a line is stale or is checked against the
wrong counter. Because memory is never corrupted in these models, every
failed verification is an integrity error on clean traffic and is reported as
a protocol error.

2 Message model
===============

2.1 Contents
------------

The model contains the parties in the following table. Each message that
arrives in a state that does not expect it ends the check with an error in the
receiving rule.

===================  ========================================================
party                model
===================  ========================================================
bank                 one-line counter cache (absent, clean, dirty), one miss
                     buffer with one merged read or write, write-back request
                     held until the grant, line dropped on the grant, two beats
bank ports           one register each for miss, fill beat, grant and
                     write-back beat
write-back buffers   free, filling (page recorded at the grant), full, active;
                     freed when the leaf's metadata write is taken
walks                one per bank, lowest held ancestor, top-down fetch, one
                     line at a time, parent counter and MAC copied into the
                     walk registers, two fill beats
node cache           tags invalid, pending (with owner), valid, locked; any
                     way that is neither pending nor locked may be the victim
write-back engine    one write-back at a time: node and leaf-MAC line held,
                     L1 bump, leaf sign, leaf and leaf-MAC writes, root bump,
                     node sign, node write
root counter         one counter with its lock
metadata port        one read outstanding per requester, answered in any
                     order; writes taken when issued
verify port          one verify or sign request outstanding per requester,
                     answered in any order
===================  ========================================================

2.2 Size
--------

The following table gives the size of the model.

=========================  =================================================
item                       size
=========================  =================================================
banks, pages               2, one page each, both under L1 node 0
tree                       leaf, L1, root
walks                      2 (one miss buffer per bank)
write-back buffers         2
node cache                 1 set x 2 ways
writes per page            2 (leaf minor 0 to 2)
counters                   L1 counter 0 to 2 per leaf, root 0 to 4
=========================  =================================================

A page takes no further writes once its minor is 2, so every counter stays in
its range and the state space is finite.

2.3 Checks
----------

The following table lists the properties. Invariants and inline checks are
tested in every reachable state or transition. Liveness properties are
checked as "from every reachable state a state where the property holds can
be reached", and deadlock detection flags any state whose every rule leaves
it unchanged.

============  =================================  ===============================
class         property                           form
============  =================================  ===============================
ownership     no line in two ways                invariant
ownership     a pending way belongs to exactly   invariant
              one waiting requester
ownership     a leaf is only ever in a pending   invariant
              way
ownership     a page is in the bank or in a      invariant
              write-back buffer, not both
              (except while the grant is on its
              way)
data          a leaf delivered to a bank equals  check on the last fill beat
              the latest value of that leaf
data          no counter value of a page is      check on every write
              handed out twice
data          every held node's counters are     invariant
              current and, outside an update,
              equal memory
order         no verification uses a parent      check on every verify request
              counter under update, or an old
              copy of it
order         no read of a line is issued while  check on every read
              a write-back of it is not taken
order         no write of a line is issued       check on every write
              while a read of it is out
order         no line is read before it has      check on every read
              been written once
order         no verification fails              check on every verify response
progress      every miss is answered             liveness, deadlock detection
progress      every write-back finishes          liveness, deadlock detection
============  =================================  ===============================

2.4 Left out
------------

The message model leaves out key-table misses, merged requests beyond one per
miss buffer, minor overflow and the re-encryption entry, metadata credits and
read errors, failing verifications, resets, and trees deeper than one L1 level.
A read that returns a write taken after it is not modelled. The model shows
instead that no write of a line is issued while a read of it is out, so the
case never arises.

3 Pipeline model
================

3.1 Pipeline
------------

The node cache takes one operation a cycle from the two walks and the
write-back engine. An operation reads the tag and data SRAMs in its issue
cycle, decides in the next cycle from the words it read, and writes there.
The SRAMs return the old word in a write cycle, so an operation does not see
the write of the operation issued in the cycle before it. The arbiter issues
an operation whenever one is ready, in any order among the requesters. The
following table lists the operations.

============  ==========================================================  ======
operation     second cycle                                                writes
============  ==========================================================  ======
lookup        copies the counter or MAC of a held line, retries on a      yes
              pending one, or reserves a victim way and sends the read
landing       writes the read data into the reserved way (a leaf-MAC      yes
              line becomes valid)
check         reads the landed line and sends its verify request          no
pass          makes a node valid, or frees a leaf's way and fills the     yes
              bank
bump          increments the L1 counter, locks the node and the           yes
              leaf-MAC line and sends the leaf's sign request
MAC merge     writes the leaf MAC into the leaf-MAC line and writes the   yes
              line out
sign          reads the node for its sign request                         no
seal          writes the node MAC and writes the node out                 yes
============  ==========================================================  ======

Outside the SRAMs the engine writes the leaf from its write-back buffer,
increments the root counter and holds the locks. One outside event happens a
cycle: a read or verify response, a bank write, miss or eviction, or the end
of the write-back beats.

3.2 Stalls and bypasses
-----------------------

The model has one stall and no bypass. No operation is issued to a set in the
cycle after an operation that can write that set (every operation in the table
except check and sign). Section 6.4 shows why the stall is needed. Walks wait
for write-back buffers and locks as in section 2.

3.3 Size and checks
-------------------

The pipeline model has the size of section 2.2 with one write-back buffer. It
checks the ownership, data, order and progress properties of section 2.3,
except the check for reads that are out during a write, which is part of the
message model alone. In addition, every landing, check and pass finds its way
still pending and reserved by the same requester, and the MAC merge, sign and
seal find their line still locked.

3.4 Left out
------------

The pipeline model leaves out what section 2.4 lists, the bank-to-top beats
(a dirty eviction enters its buffer at once and becomes full with one event),
the limit of one metadata request a cycle, and more than one outside event in
a cycle.

4 Decisions
===========

The models follow the interface specification (sections 6.3 and 6.4) and the
plan (section 6). Where these leave a choice, the models take the one in the
following table, and the RTL must do the same.

====================================  ======================================
question                              decision
====================================  ======================================
granularity of the lock               one counter; a walk may use the other
                                      counters of a node that holds a locked
                                      counter
replacement of locked lines           the node and the leaf-MAC line are
                                      locked from the L1 bump until their
                                      writes are taken and are never victims;
                                      pending ways are never victims
a line another requester is fetching  walks and the engine wait for the
                                      pending line and never fetch it again
victim for the engine's leaf-MAC      never the node that the engine holds
line                                  for the same write-back
zero root counter at the engine       node and leaf-MAC line are installed
                                      as valid zeros without a read
zero counter at a walk                the walk copies zero and installs
                                      nothing
root increment                        after both the leaf write and the
                                      leaf-MAC write are taken
write-back buffer release             when the leaf's metadata write is taken
miss of a page being written back     waits before its walk starts, section
                                      6.1
copied parent counter                 updated by every increment of the
                                      counter, section 6.2
set written in the previous cycle     issue stalls one cycle, section 6.4
====================================  ======================================

5 Results
=========

The following table gives the results of ``make model`` with two threads. Run
times include the liveness proof.

===============  ============  ==========  ===========  ========  =========
model            states        rules       state size   time      result
===============  ============  ==========  ===========  ========  =========
tree_messages    1,776,838     6,061,060   275 bits     45 s      no error
node_pipeline    116,801       289,097     359 bits     19 s      no error
===============  ============  ==========  ===========  ========  =========

Cover points show that the checks are not vacuous. The following table lists
how often each was reached.

===============  ==========================================  ==========
model            situation                                   reached
===============  ==========================================  ==========
tree_messages    leaf verified after a read                  82,440
tree_messages    L1 node read and verified by a walk         20,224
tree_messages    walk waits for a node another walk fetches  67,296
tree_messages    miss waits for its page's write-back        593,024
tree_messages    both write-back buffers taken               273,728
tree_messages    leaf read while the sibling's L1 counter    720
                 is locked
tree_messages    root counter at its bound                   24,490
node_pipeline    leaf verified after a read                  6,486
node_pipeline    L1 node read and verified by a walk         2,184
node_pipeline    root counter at its bound                   4,654
===============  ==========================================  ==========

6 Counterexamples
=================

Four faults were found. Each was found with the rule before its fix and is
gone with the fix, and each is a testbench test. The following table lists
them with the length of the trace and the states explored until the error.
The traces in the sections below are cut to their essential steps.

=====  ==============  =========================================  =====  =======
fault  model           error                                      steps  states
=====  ==============  =========================================  =====  =======
6.1    tree_messages   stale leaf delivered to the bank           24     3,100
6.2    tree_messages   node verify with a stale root counter      68     803,667
6.3    tree_messages   read of a line never written               20     604
6.4    node_pipeline   reserved way taken by another operation    33     7,378
=====  ==============  =========================================  =====  =======

Each fault was reproduced on the final model with only its own fix taken
out.

The following table gives the testbench test of each fault. Each prints
``CEX n passed`` in its run, and the reference model fails any run in which a
metadata line is read before its first write since the tree started, or a
leaf read returns counters older than those already handed out.

=====  ======  ==============================================================
fault  run     test
=====  ======  ==============================================================
6.1    evict   a read of a page sent 0 to 27 cycles after the write that
               evicts it, with zero and with nonzero counters and sign delays
               of 1 to 50 cycles
6.2    walks   leaf reads of pages under one root held while a sibling page
               is written back twice, then 240 random requests with slow
               DRAM reads and signs
6.2    evict   walk 2 (walks 0 and 1 held) reserving an L7 node while a
               write-back bumps an L7 counter, over 8 steps of one cycle,
               where the walk must drop the way and copy its counter again
6.3    evict   the first write-back under a zero root and then a sibling's,
               with no node or leaf-MAC line read before its first write
6.4    evict   the offset between a read miss and a dirty write-back of a
               page under the same L1 node, swept over 32 steps
=====  ======  ==============================================================

6.1 Miss overtakes its own write-back
-------------------------------------

Found by the message model when a walk searched the write-back buffers only at
its leaf fetch, as the bank-side rule first read:

#. Page 0 misses with root counter 0 and is filled as zeros.
#. A write bumps its minor to 1, and bank 0 evicts the dirty leaf. The top
   grants it into buffer 0 and the bank drops the line.
#. Page 0 is read again and misses. The write-back has not started, so root
   counter 0 is still zero.
#. The walk takes the L1 node and the leaf as zeros and fills minor 0, while
   the latest value is 1. The next write would hand out counter 1 again.

With nonzero counters the same order gives an integrity error instead: the
walk copies the L1 counter before the write-back increments it and then
verifies the new leaf against the old counter. Fix: a counter miss of a page
that a write-back buffer holds waits, before it reads any node or root
counter, until the leaf's metadata write has been taken. The zero-counter
rule is only safe behind this wait.

6.2 Walk verifies with an old root counter
------------------------------------------

Found by the message model once 6.1 was fixed:

#. Page 1 has been written back once, so root counter 0 is 1. Its walk's leaf
   landing evicts L1 node 0.
#. Page 0 misses. Its walk copies root counter 0 (value 1) and has not yet
   reserved a way.
#. Page 1 is written back again. The engine reads and verifies node 0, bumps
   it, increments root counter 0 to 2 and writes node 0 signed with 2.
#. A leaf landing evicts node 0 again. Page 0's walk reserves a way, reads
   node 0 and verifies it against its copy, 1. The verification fails.

Fix: every increment of a counter also updates each walk register that holds
a copy of it, so a verification always carries the counter's value at the
time of its request. The pipeline model takes the root copy in the cycle in
which the way is reserved and passes without this update, but deeper trees
copy node counters that can leave the cache before the child's way is
reserved, so the update stays in the design.

6.3 First write-back reads a leaf-MAC line never written
--------------------------------------------------------

Found by the message model once a check was added that no line is read before
it has been written. On a tree started with zero roots, the first write-back
under an L1 node takes the node as zeros but fetches the node's leaf-MAC line
from DRAM. Its contents are whatever the memory held, and the scheduler may
answer with an error, which would raise an integrity error on clean traffic.
Fix: a leaf-MAC line whose L1 node has a zero parent counter is taken as
zeros and not read, like the node itself.

6.4 Bump overwrites a reservation
---------------------------------

Found by the pipeline model with no stall or bypass, as the plan describes
the node cache:

#. Node 0 (way 0) and the leaf-MAC line (way 1) are valid. Page 0's
   write-back is ready to bump and page 1's walk is ready to fetch its leaf.
#. Cycle t: the walk's lookup reads the tags. Cycle t+1: it reserves way 0
   for leaf 1, evicting node 0, and sends the leaf read. In the same cycle the
   engine's bump reads the tags and gets the words from before that write.
#. Cycle t+2: the bump finds node 0 and the leaf-MAC line held and writes the
   incremented node into way 0 as locked, over the walk's reservation.
#. The leaf read lands in the node's way. The node or the leaf is lost.

Fix: no operation is issued to a set in the cycle after an operation that can
write it. A one-entry bypass of the last write would serve as well. The stall
was chosen because it is smaller and the node cache is not on the hit path.
