# ============================================================================
# doc_double_error.patch
# Release 1.1: specification of the counter tag double errors
# ============================================================================
diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -257,7 +257,9 @@
                          valid; or its owner is not the request's tenant
 2      integrity error   the page's leaf or one of its tree nodes failed
                          verification, or a metadata read for it failed,
-                         the read of its key table line included
+                         the read of its key table line included; or its
+                         bank lost a leaf to a double error in a counter tag
+                         (section 6.6, release 1.1)
 3      retry             a write would overflow a minor while the bank's
                          re-encryption entry is busy (section 5.3)
 0      ok                the lookup succeeded
@@ -556,6 +558,48 @@
 integrity error, IRQ_STATUS.integrity is set, and the page is recorded in
 ERROR_LEAF.
 
+6.6 Counter tag errors
+----------------------
+
+Release 1.1 adds this section; release 1.0 gave no outcome for a double
+error. Each bank keeps the tag of every cached leaf in SRAM under a code that
+corrects one bit error and detects two. A single error is corrected at each
+read and changes nothing at the ports. A double error makes the tag
+unreadable: the bank no longer knows which page the leaf belongs to, and the
+leaf is lost. A leaf's counter set is bits 6:2 of its page index, so each
+bank has 32 sets of four leaves.
+
+- Clean leaf: no lookup has written it since it was read. It matches DRAM,
+  so nothing is lost. A later lookup of its page misses and reads it again.
+- Replay after the loss: a request that waits in a miss buffer is answered
+  from the leaf read for it. If that leaf is lost before the request is
+  answered, the request gets integrity error and changes no counter. So does
+  every later request of that buffer.
+- Dirty leaf: a lookup has written it since it was read, so it holds counters
+  that DRAM does not. From the loss until a core reset, its set takes no new
+  leaf. A request whose page has no leaf in the bank, and whose page falls in
+  that set, gets integrity error once its leaf walk has ended. This includes
+  the lost leaf's own page. MISSES counts the walk, and the leaf that the
+  walk read is dropped. No counter of such a page is handed out. Lookups of
+  the pages that the set's other leaves hold are answered as before. The lost
+  leaf is not written back, so the tree in DRAM keeps it as of its last
+  write-back.
+
+A response with status integrity error is counted in ERRORS, as every such
+response is. IRQ_STATUS and ERROR_LEAF do not change in these cases. They
+record the tree unit's integrity events (section 8.4), and in release 1.1 a
+bank cannot report one, since its ports are those of release 1.0. Software
+learns of a lost leaf from the response status and from ERRORS.
+
+Once a dirty leaf is lost, the counters that it handed out since its last
+write-back exist nowhere else. Data written under them cannot be read back
+with the right counter. Software must treat the tree as broken, as after an
+abandoned write-back (section 6.4): reset the core and start a new tree
+(section 7.3). The core reset's tag sweep clears the set.
+
+A triple error can read as a valid tag of another page. That is outside what
+the code detects and is not handled.
+
 7 Resets and start-up
 =====================
 
@@ -691,7 +735,9 @@
 
 irq is high while IRQ_STATUS and IRQ_ENABLE share a set bit. IRQ_STATUS is set
 by each integrity event, which is an integrity error found on a fill or an
-abandoned write-back (section 6.4). An event in the same cycle as a write that
+abandoned write-back (section 6.4). A leaf lost to a counter tag error
+(section 6.6, release 1.1) is no integrity event and leaves IRQ_STATUS as it
+is. An event in the same cycle as a write that
 clears IRQ_STATUS wins, and the bit stays set. irq is driven by the second
 flop of a two-flop synchroniser on apb_pclk, so it follows IRQ_STATUS and
 IRQ_ENABLE within one clk cycle and two apb_pclk cycles. It rises no later than
diff -ru a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -223,7 +223,9 @@
 single error is corrected before the compare, and a double error reads as an
 invalid way. The corrected word is not written back and no scrub runs, so a
 single error stays in the macro until the entry is replaced. A double error in
-the tag of a dirty leaf therefore loses the leaf without report (section 13).
+the tag of a dirty leaf therefore loses the leaf. Release 1.0 refilled the way
+without report. Since release 1.1 the install engine holds the leaf's set and
+its requests are answered integrity error (section 5.3).
 The all-zero word is a valid code word, and the sweep clears entries by writing
 zeros.
 
@@ -439,6 +441,13 @@
 fill for the same request. A failed key table read reaches the buffer as an
 error fill and answers its requests with integrity error.
 
+Release 1.1 adds two cases. A replayed request whose leaf no longer hits in
+the counter tags, after a double error in the leaf's tag word, is answered
+integrity error and bumps nothing, where release 1.0 answered from whatever
+the data pair last read. A buffer whose install ends in error (section 5.3)
+takes the state of an error fill, so all its requests are answered integrity
+error.
+
 5.2 Re-encryption entry
 -----------------------
 
@@ -469,6 +478,15 @@
 sends them as two beats. Only then is the new leaf written into the way. A miss
 for the victim's page is not sent while its eviction is offered.
 
+A way is dirty only after a bump on a hit, and each install's tag write
+clears its dirty bit, so a way that is dirty and reads invalid holds a leaf
+whose tag took a double error. Since release 1.1 the engine checks the set's
+four ways for this in its choice cycle. If one is found it writes no tag,
+touches no PLRU bit and releases no write-buffer line, and one cycle later
+ends the install in error for its buffer. The set then takes no leaf until
+the core reset's tag sweep, the lost way is never written back, and the
+set's other leaves stay as they are.
+
 5.4 Key invalidation
 --------------------
 
@@ -932,6 +950,10 @@
                           beside the SRAM row at its west and east ends
 =========  ======  =====  ==============================================
 
+Release 1.1's change did not fit the bank's spares: it needs gates such as
+AND4, AO331 and AO33, about 165 two-input gates in all, against 60 two-input
+spares, so it was made as a functional ECO and left the spares unused.
+
 10 Clock tree
 =============
 
@@ -1275,6 +1297,11 @@
 change needs a reason from a report, a review finding or a failing test, and
 is recorded in the layout runs.
 
+Release 1.1 changes three bank modules (the line install engine, the miss
+buffers and the lookup pipeline's status), for the two double-error runs
+that failed on release 1.0. The change is a patch that the build applies to a
+copy of the sources, so the frozen RTL still builds the 1.0 databases.
+
 12.5 Testbench
 --------------
 
@@ -1283,7 +1310,9 @@
 in the first stored word at a given set, in any bank and way, whose data bits
 match the entry that the testbench expects there. The request list is empty
 unless a test fills it, so only the upset tests of the integrity run see a
-changed word. A single error must leave the lookup a hit on its schedule with
+changed word. Since release 1.1 the integrity run ends with the two
+double-error cases of the counter tags (the Gittern-MTU interface
+specification, section 6.6), after a core reset and a fresh tree. A single error must leave the lookup a hit on its schedule with
 no metadata read, and a double error must cost exactly one read of the key
 table line or the leaf.
 
@@ -1384,10 +1413,11 @@
 =================================================  ===================================================
 weakness                                           effect
 =================================================  ===================================================
-double error in the counter tag of a dirty leaf    the way reads invalid and is refilled without a
-                                                   write-back and without report; the leaf comes back
-                                                   from DRAM as of its last write-back, so counters
-                                                   handed out since then can be handed out again
+double error in the counter tag of a dirty leaf    release 1.0: the way reads invalid and is refilled
+                                                   without a write-back and without report, so
+                                                   counters handed out since the last write-back can
+                                                   be handed out again; answered in release 1.1
+                                                   (section 5.3)
 no scrubbing of the SECDED tags                    a corrected single error stays in the macro, and
                                                    a second upset in the word makes a double error
 abandoned write-back (verify failure or read       the dirty leaf is lost and the tree in DRAM no
@@ -1404,9 +1434,20 @@
 walks 8 to 15 idle with two miss buffers a bank    at most 8 leaf misses are in flight and walks are
                                                    taken lowest first, so half of the walk registers
                                                    never start and cost area only
-double error in the counter tag of a leaf that a   the replay finds no leaf (an assertion fires in
-miss buffer holds for its replay                   simulation) and the replayed response carries
-                                                   another page's counter, with no error reported
+double error in the counter tag of a leaf that a   release 1.0: the replay finds no leaf and the
+miss buffer holds for its replay                   replayed response carries another page's counter,
+                                                   with no error reported; answered in release 1.1
+                                                   (section 5.1)
+lost dirty leaf in release 1.1                     its set takes no leaf until a core reset, and every
+                                                   miss there is answered integrity error, pages that
+                                                   were never lost included, since the bank cannot
+                                                   tell which page the leaf held
+no interrupt for a lost leaf in release 1.1        IRQ_STATUS and ERROR_LEAF stay unchanged, since a
+                                                   bank has no port to report an event and release
+                                                   1.1 keeps the bank's pins; software sees the
+                                                   response status and ERRORS only
+triple error in a counter tag word                 can read as a valid tag of another page; outside
+                                                   what the code detects
 same-page request with both miss buffers busy      waits in the input slots like a new page, since
                                                    admission keeps a free buffer for every request,
                                                    so a burst over a cold page stalls behind a second
