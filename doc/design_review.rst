=====================================================
Gittern-MTU design review
=====================================================

The plan was reviewed before design work by reading it against the
requirements alone, working concrete cases through it and recomputing its
budgets. The decisions of the tree unit changed the architecture and were
reviewed again in the same way. Every fault shown is listed here with its
failing case, its severity, the fix taken into the design (Gittern-MTU
specification) and the test or run that covers it. Testbench runs are named by
their test argument (test=walks). The model check is the one run by
``make model``.

1 Review of the plan
====================

The following table lists the faults found in the first version of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A leaf is 64 + 64 x 7 = 512 bits and has no room for a MAC. A leaf
       fetched on a miss could not be checked, so an old leaf replayed from
       DRAM would pass, and the MAC from signing a dirty leaf had no place in
       its write.
     - high
     - Leaf MACs have a region of their own, eight to a line, one line per L1
       node. The line is read with the leaf, cached in the node cache and
       written with the leaf, without a parent bump. The verify request
       carries the leaf's MAC in req_mac.
     - test=integrity (an old leaf with its old MAC, replayed after a
       write-back, fails)
   * - 2
     - Dirty leaf A is evicted and its L1 counter bumped while its sign is in
       flight. A new miss on A reads the old A before the write is issued, and
       it fails against the bumped counter, an integrity error on clean
       traffic. A node being written back can likewise take a child's bump
       that its signed copy lacks.
     - high
     - A dirty line moves into a write-back buffer and leaves its cache.
       Fetches and bumps search the buffers, a fetch waits until the DRAM write
       is taken, and the scheduler returns in a read the writes taken before
       it. Cases 1 and 3 of the second review refine this.
     - test=evict
   * - 3
     - Minor a of page P overflows while reads of lines b and c of P are
       merged behind it. Clearing the minors makes them return {major + 1, 0},
       although their data is still encrypted under the old counters, and
       nothing is left to re-encrypt the page with.
     - high
     - One re-encryption entry a bank keeps the old major and minors with a
       map of rewritten lines and answers the old counters until each line is
       rewritten. Overflows while it is busy get retry.
     - test=overflow
   * - 4
     - A port takes a hit a cycle on banks 1 to 3 while bank 0 answers four
       requests merged on a fill. Round-robin merging delays conflict-free
       hits to 9 to 11 cycles. Three writes reaching the write port's merge
       together, one of them delayed by a same-cycle read, do the same.
     - high
     - Each port's merge serves conflict-free hits first (at most one a cycle
       a port). They spend no response credit, and a six-entry fixed buffer
       a port holds those that meet a stalled port, so a request is sent as
       conflict-free only while its port is open. Miss answers and delayed
       responses take the free output cycles. The first top-level runs still
       showed hits 51 cycles late, because delayed responses used up the
       credits; that led to this scheme.
     - test=latency, test=workload (maximum latency of conflict-free hits)
   * - 5
     - Leaves 7 and 8 first differ in bit 3. The rule "agree above bit 3k"
       made them share an L1 node, although 7 >> 3 = 0 and 8 >> 3 = 1, and
       leaf 8 would be verified against node 0's counter and fail.
     - high
     - Leaves share their level-k ancestor exactly when their indices agree
       in bits 27 down to 3k.
     - test=walks (leaves 7 and 8, 0 and 8, 0 and 64 in flight together)
   * - 6
     - M6 and M8 both run horizontally in ASAP7 and the plan had no power
       metal on M7, so the bump-fed mesh reached neither the banks nor the
       strip.
     - high
     - Narrow vertical M7 straps (at most 0.16 um, between the reserved
       tracks) join M6 and M8. Their tracks are counted in the M7 budget over
       the north banks.
     - power grid and IR checks of sign-off at the top, reserved-track report
   * - 7
     - Sixteen walks each have a node read out while vfy_req_ready is low.
       Metadata responses have no ready and the node cache held verified lines
       only, so 16 x 512 flops were needed (about 8,000 cells over the top's
       budget), or the walks could not all be in flight.
     - high
     - A read is issued only once a node-cache way is reserved. The line lands
       there in the pending state, which nothing else uses until it passes.
     - test=walks (16 cold walks with the verify port stalled, then released)
   * - 8
     - The 1,073 DRAM pins on a 60 um east edge fill 86% of its M4 tracks, and
       the node macros take 64% of the strip's east half, too little room for
       the port logic and its routing.
     - high
     - The strip was planned at 90 um, where the pins use a third of the M4
       and M6 tracks of its east edge. At 90 um the first placement
       overflowed on 8,120 edges, from about 2,850 nets crossing the strip
       over the SRAM row, so the strip is 105 um and the die 336.3 x 424.2 um
       (runs top_strip_90, top_strip_105, top_route_latest). The node macros
       are kept off the path from the DRAM pins to the port logic.
     - first placement (pin density, congestion, utilisation of the strip)
   * - 9
     - Minors bumped only in the counter cache are lost with a core reset, and
       the next read verifies the stale leaf against an unbumped parent, so a
       counter is used twice. Metadata and verify responses and credits that
       arrive during the reset are taken by logic in reset.
     - high
     - After a core reset every lookup gets status uninitialised until software
       restores the root counters and sets CTRL.enable. The partners of the
       metadata and verify ports share rst_n and drop their transfers with it.
     - test=core_reset
   * - 10
     - With the major first, half 0 held 64 + 27 x 7 = 253 bits. Minor 27
       spanned both halves, and a bump that rewrote one half left it half old.
     - medium
     - Each half holds 32 bits of the major and 32 minors.
     - test=order (writes to lines 27, 31, 32 and 63 of one page)
   * - 11
     - Writes to lines 0 to 7 of a cold page arrive one a cycle and share one
       leaf. With four merge slots per buffer the fifth found none. Either a
       second buffer fetched the same leaf and lost bumps, or the bank stalled
       without a rule for it.
     - medium
     - A pool of 16 request slots a bank. A same-page request never allocates
       a second buffer, and the bank stops accepting while the pool or the
       buffers are full.
     - test=order (a sequential stream over a cold page)
   * - 12
     - About 1,400 SRAM inputs a bank with 50 ps of hold each can take
       thousands of hold buffers after synthesis, more than the whole
       MISS_BUFFERS range moves.
     - medium
     - MISS_BUFFERS is set at the first synthesis and checked against the
       placed count after the first clock tree and hold repair. The SRAMs are
       clocked a little early. The bank took about 2,500 hold buffers, most
       on scan inputs (bank_route_latest), and MISS_BUFFERS is set at 2
       (Gittern-MTU specification, section 2.3).
     - placed cell count after the first clock tree
   * - 13
     - The shipped fakeram models OR a write into the array. An initialisation
       sweep that writes zeros over X leaves X, and valid bits stay unknown in
       gate-level and four-state simulation.
     - medium
     - Each wrapper has its own model, in which a write replaces the word.
     - four-state reset check
   * - 14
     - Reset synchroniser flops in a chain toggle their resets while shifting,
       and registers behind a closed clock gate miss a synchronous reset.
     - medium
     - Synchroniser flops stay out of the chains, scan_mode holds the resets
       inactive in shift, and each clock gate's enable includes the reset.
     - scan shift simulation, test=resets (a reset with the gates closed)
   * - 15
     - The trunk to the north banks (478 um) and a bank's own tree give
       480 to 530 ps of insertion, not the 450 ps first estimated.
     - medium
     - The estimate is 480 to 530 ps against the 595 ps limit. The first
       top clock tree measured 580.5 ps at the slow corner on global routes
       (top_route_latest), within the limit by 14.5 ps.
     - first clock tree run

2 Review of the tree unit
=========================

The following table lists the cases found when the tree unit's decisions were
reviewed. All are taken into the design.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Both write-back buffers hold dirty lines, and one write-back must fetch
       a parent into a set whose ways hold dirty nodes. The victim needs a
       write-back buffer that only the waiting write-backs would free, and the
       tree unit stops.
     - high
     - Every bumped node and leaf-MAC line is written through to DRAM, level
       by level to the root, before the next write-back starts. Node-cache
       victims are always clean, and the two buffers hold dirty leaves only.
     - test=evict, model check
   * - 2
     - Walks that keep a node-cache way while waiting for another can block
       each other. A leaf (set page[5:0]), its leaf-MAC line and its L1 node
       (both set page[8:3]) need three ways of one 2-way set when page bits 5:0
       equal bits 8:3, page 0 among them.
     - high
     - Each walk fetches and verifies one line at a time, top-down, and keeps
       the next parent counter and the leaf's MAC in its walk registers, so it
       never holds a way while it waits for another.
     - test=walks, model check
   * - 3
     - A bank drops dirty leaf A, and a new miss on A reaches the top before
       A's beats have reached a write-back buffer. The fetch finds A in no
       buffer and reads the old leaf from DRAM, which fails against the bumped
       counter or loses the bumps.
     - high
     - The top grants a write-back buffer and records the page in it before
       the bank drops the line. Fetches also match granted buffers that are
       still filling.
     - test=evict, model check
   * - 4
     - Page P overflows and takes its bank's re-encryption entry. Another
       minor of P overflows before the page is rewritten, and clearing the
       minors again overwrites old counters that lines not yet rewritten still
       need.
     - high
     - While the entry is busy every write that would overflow a minor gets
       retry, writes to the page under re-encryption included.
     - test=overflow
   * - 5
     - After a reset software writes the roots, but DRAM holds no line signed
       under them. The first miss fails verification, and no tree can be
       started.
     - high
     - A zero parent counter means that the child has never been written. The
       child is taken as zeros without a read or a verification, and software
       starts a tree with zero roots.
     - test=core_reset, test=walks
   * - 6
     - A page changes owner in the key table while its old entry is cached in
       a bank, or while a key table read for it is in flight. The old owner
       keeps the key slot, and the cache offers no way to drop the entry.
     - high
     - KID_PAGE and KID_CMD invalidate one page's entry or all entries. Key
       table reads in flight when the command starts are repeated.
     - test=apb

3 Review of the floorplan
=========================

The following finding came from checking the top's floorplan against the
requirements' channel rule after the first whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The requirements allow plain channels of at most 12 um between
       partitions. The row channel was 12.15 um (12 um rounded up to whole
       rows) and the column channel 12.31 um (rounded up to the next place
       where the mirrored column's M5 pins meet the top's M5 tracks), and the
       floorplan check had been widened to a band of 12.0 to 12.5 um, so it
       passed a floorplan that breaks the rule.
     - medium
     - Both channels are rounded down: the row channel to 44 rows (11.88 um),
       the column channel to the widest place at or under 12 um where the M5
       pins meet the tracks on the site grid (11.88 um). The check is set back
       to at most 12.0 um; on the old floorplan it fails with "channels:
       12.150 to 12.312 um between banks, over 12.0 um".
     - make check-floorplan-mtu_top
