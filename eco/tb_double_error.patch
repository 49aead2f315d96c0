# ============================================================================
# tb_double_error.patch
# Bench runs for counter tag double errors
# ============================================================================
--- a/tb/mtu_tb.sv
+++ b/tb/mtu_tb.sv
@@ -3090,6 +3090,232 @@
   endtask
 
   // ==========================================================================
+  // Double errors in the counter tags of leaves still in use
+  // ==========================================================================
+  // Runs double_dirty and double_replay stand outside the sign-off list,
+  // which is full at twelve runs. +upset_bits=1 puts a single error, which
+  // SECDED corrects, in place of the double one.
+  function automatic bit [27:0] live_tag_errors();
+    int bits;
+    bits = 2;
+    void'($value$plusargs("upset_bits=%d", bits));
+    if (bits == 1) return 28'd1 << 3;
+    if (bits != 2) model.fail($sformatf("+upset_bits=%0d, expected 1 or 2", bits));
+    return (28'd1 << 3) | (28'd1 << 17);
+  endfunction
+
+  function automatic string bit_list(bit [27:0] errors);
+    string text;
+    text = "";
+    for (int b = 0; b < 28; b++) begin
+      if (!errors[b]) continue;
+      if (text == "") text = $sformatf("%0d", b);
+      else text = $sformatf("%s and %0d", text, b);
+    end
+    if ($countones(errors) > 1) return {"bits ", text};
+    return {"bit ", text};
+  endfunction
+
+  // Lands at the first edge that finds the page's word in a tag macro
+  task automatic upset_tag_within(bit [27:0] page, bit [27:0] errors, int limit, string what);
+    fakeram_32x46_upsets::upset_t upset;
+    int unsigned applied;
+    int          waited;
+    check_upset_target(page, 0);
+    upset.address = page[6:2];
+    upset.mask    = 46'(22'h3f_ffff);
+    upset.value   = 46'({page[27:7], 1'b1});
+    upset.flip    = 46'(errors);
+    applied = fakeram_32x46_upsets::applied;
+    fakeram_32x46_upsets::pending.push_back(upset);
+    waited = 0;
+    while (fakeram_32x46_upsets::applied == applied && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (fakeram_32x46_upsets::applied == applied) begin
+      fakeram_32x46_upsets::pending.delete();
+      model.fail($sformatf("no counter tag word of page 0x%0h to upset within %0d cycles", page, limit));
+      return;
+    end
+    $display("[%0t] cycle %0d upset landed: counter tag word of page 0x%0h (%s), %s flipped",
+             $realtime, cycle, page, what, bit_list(errors));
+  endtask
+
+  // What the ports and registers show
+  task automatic report_seen(string run, bit [27:0] page, int reads_before, int writes_before,
+                             bit [31:0] misses_before, bit [31:0] errors_before);
+    bit [31:0] misses;
+    bit [31:0] errors;
+    bit [31:0] irq_status;
+    bit [31:0] error_leaf;
+    apb_read(REG_MISSES, misses);
+    apb_read(REG_ERRORS, errors);
+    apb_read(REG_IRQ_STATUS, irq_status);
+    apb_read(REG_ERROR_LEAF, error_leaf);
+    $display("%s seen after the upset: page 0x%0h leaf reads %0d, leaf write-backs %0d, MISSES +%0d, ERRORS +%0d, IRQ_STATUS 0x%0h, ERROR_LEAF 0x%0h, irq %0d",
+             run, page, model.reads_of(leaf_addr(page)) - reads_before,
+             model.writes_of(leaf_addr(page)) - writes_before, misses - misses_before,
+             errors - errors_before, irq_status, error_leaf, apb_irq);
+  endtask
+
+  // ==========================================================================
+  // Double error in the tag of a dirty leaf
+  // ==========================================================================
+  task automatic test_double_dirty();
+    bit [27:0] page;
+    bit [27:0] others [6];
+    bit [70:0] handed [4];
+    bit [31:0] misses_before;
+    bit [31:0] errors_before;
+    int        reads_before;
+    int        writes_before;
+    int        failures;
+
+    page = 28'h0031_0040;
+    add_page(page, 1);
+    foreach (others[k]) begin
+      others[k] = page + 28'(4 * (k + 1));
+      add_page(others[k]);
+    end
+    start_test();
+    failures = model.failures;
+    model.log_lookups = 1;
+
+    // Dirty leaf, four lines written once
+    for (int j = 0; j < 4; j++) begin
+      issue(1, page, j);
+      wait_idle();
+    end
+
+    // A page whose line is still in the write buffer takes it from there
+    // whatever its tag says, which would hide the loss. Six more pages of
+    // the bank written first take every line of the buffer.
+    foreach (others[k]) begin
+      issue(1, others[k], 0);
+      wait_idle();
+    end
+    settle();
+    if (model.writes_of(leaf_addr(page)) != 0)
+      model.fail($sformatf("page 0x%0h written back before its upset; the case cannot run", page));
+    for (int j = 0; j < 4; j++) begin
+      if (!model.handed_out.exists({page, 6'(j)}))
+        model.fail($sformatf("no counter handed out for page 0x%0h line %0d; the case cannot run", page, j));
+      else handed[j] = model.handed_out[{page, 6'(j)}];
+    end
+
+    // Upset, then the same lines written again
+    reads_before  = model.reads_of(leaf_addr(page));
+    writes_before = model.writes_of(leaf_addr(page));
+    apb_read(REG_MISSES, misses_before);
+    apb_read(REG_ERRORS, errors_before);
+    irq_allowed = 1;
+    model.allow_integrity(0, page);
+    upset_tag_within(page, live_tag_errors(), 2, "dirty leaf");
+    for (int j = 0; j < 4; j++) begin
+      lookup write;
+      issue(1, page, j);
+      wait_idle();
+      write = last_lookup(1, page);
+      if (write == null || write.line != j) begin
+        model.fail($sformatf("no response to the write of page 0x%0h line %0d", page, j));
+        continue;
+      end
+      $display("double_dirty: write of page 0x%0h line %0d answered status %0d {0x%0h, %0d}, handed out before the upset {0x%0h, %0d}",
+               page, j, write.status, write.major, write.minor, handed[j][70:7], handed[j][6:0]);
+      if (write.status == STATUS_OK && {write.major, write.minor} == handed[j])
+        model.fail($sformatf("counter {0x%0h, %0d} of page 0x%0h line %0d handed out twice, before the upset and at cycle %0d",
+                             write.major, write.minor, page, j, write.response_cycle));
+      else if (write.status == STATUS_OK && {write.major, write.minor} < handed[j])
+        model.fail($sformatf("counter {0x%0h, %0d} of page 0x%0h line %0d below {0x%0h, %0d}, handed out before the upset",
+                             write.major, write.minor, page, j, handed[j][70:7], handed[j][6:0]));
+    end
+    settle();
+    report_seen("double_dirty", page, reads_before, writes_before, misses_before, errors_before);
+    if (model.failures == failures)
+      $display("Double error on a dirty leaf passed: no counter of page 0x%0h handed out twice", page);
+    finish_test();
+  endtask
+
+  // ==========================================================================
+  // Double error in the tag of a leaf pinned for its replay
+  // ==========================================================================
+  task automatic test_double_replay();
+    bit [27:0] page;
+    bit [27:0] other;
+    bit [31:0] key_line;
+    bit [31:0] misses_before;
+    bit [31:0] errors_before;
+    int        line;
+    int        reads_before;
+    int        failures;
+    lookup     reply;
+    page_state held;
+    page_state beside;
+
+    // Bank 1, counter sets 0 and 5, key table lines of their own
+    page  = 28'h0052_0081;
+    other = 28'h0052_0095;
+    line  = 5;
+    add_page(page, 1);
+    add_page(other, 1);
+    start_test();
+    failures = model.failures;
+    model.log_lookups = 1;
+
+    // Other page cached
+    issue(0, other, line);
+    wait_idle();
+
+    // Cold page with its key table read held, so that its buffer keeps the
+    // installed leaf pinned while it waits
+    irq_allowed = 1;
+    model.allow_integrity(0, page);
+    key_line = meta_addr(REGION_KEY, page >> 4);
+    u_mdp.hold_lines.push_back(key_line);
+    issue(0, page, line);
+    upset_tag_within(page, live_tag_errors(), 4000, "leaf pinned for its replay");
+    if (model.reads_of(key_line) == 0 || model.outstanding_count() != 1)
+      model.fail($sformatf("page 0x%0h not waiting for its key entry at the upset; the case cannot run", page));
+    reads_before = model.reads_of(leaf_addr(page));
+    apb_read(REG_MISSES, misses_before);
+    apb_read(REG_ERRORS, errors_before);
+
+    // With no way hit, the data pair keeps its last read on its outputs. A
+    // hit on the other page leaves that page's leaf there.
+    issue(0, other, line);
+    wait_answered(1);
+    u_mdp.hold_lines.delete();
+    wait_idle();
+
+    held   = model.page_of(page);
+    beside = model.page_of(other);
+    reply  = last_lookup(0, page);
+
+    // Replayed read against the leaf
+    if (reply == null) begin
+      model.fail($sformatf("no response to the read of page 0x%0h", page));
+    end else begin
+      $display("double_replay: replayed read of page 0x%0h line %0d answered status %0d {0x%0h, %0d}, the leaf holds {0x%0h, %0d}, page 0x%0h's leaf {0x%0h, %0d}",
+               page, line, reply.status, reply.major, reply.minor, held.major, held.minor[line],
+               other, beside.major, beside.minor[line]);
+      if (reply.status == STATUS_OK && (reply.major != held.major || reply.minor != held.minor[line])) begin
+        string whose;
+        whose = "";
+        if (reply.major == beside.major && reply.minor == beside.minor[line])
+          whose = $sformatf(" but page 0x%0h's", other);
+        model.fail($sformatf("replayed read of page 0x%0h line %0d answered {0x%0h, %0d}, not the leaf's {0x%0h, %0d}%s",
+                             page, line, reply.major, reply.minor, held.major, held.minor[line], whose));
+      end
+    end
+    settle();
+    report_seen("double_replay", page, reads_before, 0, misses_before, errors_before);
+    if (model.failures == failures)
+      $display("Double error on a pinned leaf passed: the replay of page 0x%0h answered from its own leaf", page);
+    finish_test();
+  endtask
+
+  // ==========================================================================
   // Run selection and watchdog
   // ==========================================================================
   initial begin
@@ -3119,6 +3345,8 @@
       "core_reset": test_core_reset();
       "resets":     test_resets();
       "latency":    test_latency();
+      "double_dirty":  test_double_dirty();
+      "double_replay": test_double_replay();
       default: begin
         model.fail($sformatf("unknown test %s", test));
         finish_run();
