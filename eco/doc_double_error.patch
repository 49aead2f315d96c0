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
