# ============================================================================
# tb_double_error.patch
# Counter tag double errors checked in the integrity run
# ============================================================================
--- a/model/mtu_ref_pkg.sv
+++ b/model/mtu_ref_pkg.sv
@@ -199,6 +199,16 @@
     bit [27:0] index;
   endclass
 
+  // Leaf lost to a double error in its counter tag, with the pages that the
+  // other ways of its set hold and the requests that waited for it
+  class lost_leaf;
+    bit [27:0] page;
+    bit        dirty;
+    longint    loss_cycle;
+    bit [27:0] holders [$];
+    lookup     waiting [$];
+  endclass
+
   // ==========================================================================
   // Reference model
   // ==========================================================================
@@ -246,6 +256,7 @@
     lookup       unexplained_retries [4][$];
     key_alternative key_alternatives [bit [27:0]][$];
     fault_scope  faults [$];
+    lost_leaf    lost_leaves [$];
     bit [70:0]   last_write_counter [bit [33:0]];
     bit          log_lookups;
     lookup       lookup_log [$];
@@ -429,7 +440,7 @@
     // so it may not overtake the page's write-back
     function void check_leaf_current(bit [27:0] page);
       line_t leaf;
-      if (integrity_allowed(page)) return;
+      if (integrity_allowed(page) || in_lost_set(page)) return;
       leaf = read_line(meta_addr(REGION_LEAF, page));
       for (int j = 0; j < 64; j++) begin
         bit [33:0] key;
@@ -471,6 +482,8 @@
         fail($sformatf("metadata write to region %0d index 0x%0h", region, index));
         return;
       end
+      if (region == REGION_LEAF && lost_dirty(index))
+        fail($sformatf("leaf 0x%0h written back after its counter tag was lost", index));
 
       if (chain_step == 0) begin
         if (region == REGION_LEAF && !chain_have_leaf) begin
@@ -612,6 +625,68 @@
     endfunction
 
     // ------------------------------------------------------------------------
+    // Leaves lost to counter tag double errors
+    // ------------------------------------------------------------------------
+    // A clean loss allows integrity errors for the requests of its page that
+    // waited at the loss and for those merged behind them. A dirty loss, up
+    // to the core reset, allows them for every page of its bank's set that
+    // no other way holds, and requires them for lookups accepted after it.
+    function void lose_leaf(bit [27:0] page, bit dirty, bit [27:0] holders [$]);
+      lost_leaf loss = new();
+      page_state state;
+      loss.page       = page;
+      loss.dirty      = dirty;
+      loss.loss_cycle = cycle;
+      loss.holders    = holders;
+      state = page_of(page);
+      foreach (state.pending[i])
+        if (!state.pending[i].responded) loss.waiting.push_back(state.pending[i]);
+      lost_leaves.push_back(loss);
+    endfunction
+
+    // Pages of the bank's set with no leaf in it
+    function bit closes(lost_leaf loss, bit [27:0] page);
+      if (!loss.dirty || page[6:0] != loss.page[6:0]) return 0;
+      foreach (loss.holders[i]) if (loss.holders[i] == page) return 0;
+      return 1;
+    endfunction
+
+    function bit in_lost_set(bit [27:0] page);
+      foreach (lost_leaves[i]) if (closes(lost_leaves[i], page)) return 1;
+      return 0;
+    endfunction
+
+    function bit lost_dirty(bit [27:0] page);
+      foreach (lost_leaves[i]) if (lost_leaves[i].dirty && lost_leaves[i].page == page) return 1;
+      return 0;
+    endfunction
+
+    // Requests of the page merge into its buffer until the last waiting one
+    // has been answered
+    function bit lost_allows(lookup request);
+      foreach (lost_leaves[i]) begin
+        lost_leaf loss = lost_leaves[i];
+        longint   last_answer;
+        if (closes(loss, request.page) && request.response_cycle >= loss.loss_cycle) return 1;
+        if (loss.dirty || request.page != loss.page) continue;
+        last_answer = -1;
+        foreach (loss.waiting[w]) begin
+          if (loss.waiting[w] == request) return 1;
+          if (loss.waiting[w].response_cycle > last_answer) last_answer = loss.waiting[w].response_cycle;
+        end
+        if (request.accept_cycle > loss.loss_cycle && request.accept_cycle <= last_answer) return 1;
+      end
+      return 0;
+    endfunction
+
+    // A walk that starts after a dirty loss in its set hands out no counter
+    function bit lost_requires(lookup request);
+      foreach (lost_leaves[i])
+        if (closes(lost_leaves[i], request.page) && request.accept_cycle > lost_leaves[i].loss_cycle) return 1;
+      return 0;
+    endfunction
+
+    // ------------------------------------------------------------------------
     // Resets
     // ------------------------------------------------------------------------
     function void core_reset();
@@ -624,6 +699,7 @@
       end
       key_alternatives.delete();
       faults.delete();
+      lost_leaves.delete();
       last_write_counter.delete();
       since_start.delete();
       handed_out.delete();
@@ -793,11 +869,15 @@
 
       // Integrity
       if (request.status == STATUS_INTEGRITY) begin
-        if (!integrity_allowed(request.page))
+        if (!integrity_allowed(request.page) && !lost_allows(request))
           fail($sformatf("integrity error without a fault: %s", request.describe()));
         expect_zero_fields(request);
         return;
       end
+      if (lost_requires(request)) begin
+        fail($sformatf("status %0d in a set that lost a dirty leaf: %s", request.status, request.describe()));
+        return;
+      end
 
       j = request.line;
       if (request.status == STATUS_OK && !slot_match)
--- a/tb/mtu_tb.sv
+++ b/tb/mtu_tb.sv
@@ -2454,6 +2454,473 @@
   endtask
 
   // ==========================================================================
+  // Counter tag double errors, run 6
+  // ==========================================================================
+  // +upset_bits=1 puts a single error, which the code corrects, in place of
+  // the double one. Every lookup must then be answered ok.
+  function automatic int tag_upset_bits();
+    int bits;
+    bits = 2;
+    void'($value$plusargs("upset_bits=%d", bits));
+    if (bits != 1 && bits != 2) model.fail($sformatf("+upset_bits=%0d, expected 1 or 2", bits));
+    return bits;
+  endfunction
+
+  function automatic bit [27:0] live_tag_errors();
+    if (tag_upset_bits() == 1) return 28'd1 << 3;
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
+  // Cycle of the last verify response of each leaf
+  bit [32:0] verify_taken [32];
+  longint    leaf_verified [bit [27:0]];
+
+  always @(posedge clk) begin
+    if (rst_n && vfy_rsp_valid && verify_taken[vfy_rsp_id][32:28] == 0)
+      leaf_verified[verify_taken[vfy_rsp_id][27:0]] = cycle;
+    if (rst_n && vfy_req_valid && vfy_req_ready)
+      verify_taken[vfy_req_id] = {vfy_req_op, vfy_req_level, vfy_req_addr};
+  end
+
+  // Registers that the losses must leave alone
+  bit [31:0] irq_status_before;
+  bit [31:0] error_leaf_before;
+
+  task automatic note_error_registers();
+    apb_read(REG_IRQ_STATUS, irq_status_before);
+    apb_read(REG_ERROR_LEAF, error_leaf_before);
+  endtask
+
+  task automatic expect_error_registers(string what);
+    apb_expect(REG_IRQ_STATUS, irq_status_before, {"IRQ_STATUS ", what});
+    apb_expect(REG_ERROR_LEAF, error_leaf_before, {"ERROR_LEAF ", what});
+    if (apb_irq !== 1'b0) model.fail({"irq high ", what});
+  endtask
+
+  // ==========================================================================
+  // Pages of the double-error cases
+  // ==========================================================================
+  // Bank 1: the replayed page in set 0 and a page of set 5 beside it. Bank
+  // 0, set 16: the dirty leaf, a clean and a dirty holder of two other ways,
+  // and two pages without a leaf, one of them never written back. The
+  // upset needs every other page of set 16 four tag bits or more away from
+  // the dirty leaf.
+  bit [27:0] replay_page;
+  bit [27:0] replay_beside;
+  bit [27:0] lost_page;
+  bit [27:0] holders [$];
+  bit [27:0] leafless [2];
+  bit [27:0] fill_pages [6];
+  bit [27:0] next_set_page;
+  bit [27:0] next_bank_page;
+  bit [27:0] double_error_leaves [$];
+
+  function automatic void add_double_error_pages();
+    replay_page   = 28'h0052_0081;
+    replay_beside = 28'h0052_0095;
+    lost_page     = 28'h0031_0040;
+    holders.delete();
+    holders.push_back(lost_page ^ (28'h00f << 7));
+    holders.push_back(lost_page ^ (28'h0f2 << 7));
+    leafless[0]    = lost_page ^ (28'h00f01 << 7);
+    leafless[1]    = lost_page ^ (28'h1c003 << 7);
+    next_set_page  = lost_page + 28'd28;
+    next_bank_page = holders[0] ^ 28'd1;
+    foreach (fill_pages[k]) fill_pages[k] = lost_page + 28'(4 * (k + 1));
+
+    double_error_leaves = '{replay_page, replay_beside, lost_page, holders[0], holders[1], leafless[0]};
+    foreach (double_error_leaves[i]) add_page(double_error_leaves[i], 1);
+    add_page(leafless[1]);
+    add_page(next_set_page);
+    add_page(next_bank_page);
+    foreach (fill_pages[k]) add_page(fill_pages[k]);
+  endfunction
+
+  function automatic bit held_in_set(bit [27:0] page);
+    foreach (holders[i]) if (holders[i] == page) return 1;
+    return 0;
+  endfunction
+
+  // Core reset, then a tree of the double-error pages alone
+  task automatic fresh_tree();
+    line_t leaves [bit [27:0]];
+    foreach (double_error_leaves[i]) leaves[double_error_leaves[i]] = preload[double_error_leaves[i]];
+    core_reset_pulse(40.0);
+    model.preload_tree(leaves, source);
+    wait_core_live();
+    configure();
+  endtask
+
+  // ==========================================================================
+  // Double error on a leaf pinned for its replay
+  // ==========================================================================
+  task automatic double_replay_case();
+    bit        double_error;
+    bit [31:0] key_line;
+    bit [31:0] misses_before;
+    bit [31:0] misses_after;
+    bit [31:0] errors_before;
+    bit [31:0] errors_after;
+    bit [27:0] no_holders [$];
+    int        first;
+    int        answers;
+    int        reads_before;
+    int        failures;
+    page_state held;
+    page_state beside;
+    lookup     reply;
+
+    double_error = tag_upset_bits() == 2;
+    failures     = model.failures;
+    model.log_lookups = 1;
+    issue(0, replay_beside, 5);
+    wait_idle();
+    note_error_registers();
+
+    // Cold page with its key table read held, so that its buffer keeps the
+    // installed leaf pinned while three requests wait
+    key_line = meta_addr(REGION_KEY, replay_page >> 4);
+    u_mdp.hold_lines.push_back(key_line);
+    first = model.lookup_log.size();
+    hold_offers = 1;
+    issue(0, replay_page, 5);
+    issue(1, replay_page, 6);
+    issue(0, replay_page, 6);
+    release_together();
+    upset_tag_within(replay_page, live_tag_errors(), 4000, "leaf pinned for its replay");
+    if (double_error) model.lose_leaf(replay_page, 0, no_holders);
+    if (model.reads_of(key_line) == 0 || model.outstanding_count() != 3)
+      model.fail($sformatf("page 0x%0h not waiting for its key entry at the upset; the case cannot run", replay_page));
+    reads_before = model.reads_of(leaf_addr(replay_page));
+    apb_read(REG_MISSES, misses_before);
+    apb_read(REG_ERRORS, errors_before);
+
+    // With no way hit, the data pair keeps its last read on its outputs. A
+    // hit on the page beside leaves that page's leaf there.
+    issue(0, replay_beside, 5);
+    wait_answered(3);
+    u_mdp.hold_lines.delete();
+    wait_idle();
+
+    // Replays of the buffer
+    held   = model.page_of(replay_page);
+    beside = model.page_of(replay_beside);
+    answers = 0;
+    for (int i = first; i < model.lookup_log.size(); i++) begin
+      reply = model.lookup_log[i];
+      if (reply.page != replay_page) continue;
+      answers++;
+      $display("double_replay: %s answered status %0d {0x%0h, %0d}, the leaf holds {0x%0h, %0d}, page 0x%0h's leaf {0x%0h, %0d}",
+               reply.describe(), reply.status, reply.major, reply.minor, held.major, held.minor[reply.line],
+               replay_beside, beside.major, beside.minor[reply.line]);
+      if (reply.status != (double_error ? STATUS_INTEGRITY : STATUS_OK))
+        model.fail($sformatf("replay after a %s in the leaf's tag answered status %0d, expected %0d: %s",
+                             double_error ? "double error" : "single error", reply.status,
+                             double_error ? STATUS_INTEGRITY : STATUS_OK, reply.describe()));
+    end
+    if (answers != 3) model.fail($sformatf("%0d replays of page 0x%0h answered, expected 3", answers, replay_page));
+    apb_read(REG_MISSES, misses_after);
+    apb_read(REG_ERRORS, errors_after);
+    expect_delta(misses_before, misses_after, 0, "MISSES over the replays");
+    expect_delta(errors_before, errors_after, double_error ? 3 : 0, "ERRORS over the replays");
+    expect_delta(reads_before, model.reads_of(leaf_addr(replay_page)), 0, "leaf reads over the replays");
+    expect_error_registers("after the replays");
+
+    // Clean leaf: the next lookup walks and reads it again, the two after
+    // it hit
+    misses_before = misses_after;
+    reads_before  = model.reads_of(leaf_addr(replay_page));
+    issue(0, replay_page, 6);
+    wait_idle();
+    reply = last_lookup(0, replay_page);
+    if (reply == null || reply.status != STATUS_OK)
+      model.fail($sformatf("page 0x%0h not served again after its replays", replay_page));
+    apb_read(REG_MISSES, misses_after);
+    expect_delta(misses_before, misses_after, double_error ? 1 : 0, "MISSES after the replays");
+    expect_delta(reads_before, model.reads_of(leaf_addr(replay_page)), double_error ? 1 : 0,
+                 "leaf reads after the replays");
+    issue(1, replay_page, 6, 0, 1);
+    issue(0, replay_page, 5, 1, 1);
+    wait_idle();
+    settle();
+    expect_error_registers("after the page was read again");
+    if (model.failures == failures)
+      $display("Double error on a pinned leaf passed: %s",
+               double_error ? "three replays answered integrity error with no counter changed, the page read again"
+                            : "corrected, every lookup answered ok");
+  endtask
+
+  // ==========================================================================
+  // Double error on a dirty leaf
+  // ==========================================================================
+  int closed_walks;
+  int closed_errors;
+
+  // One lookup alone in the set. After a dirty loss a page with no leaf
+  // walks, reading its leaf if DRAM holds one, and is answered integrity
+  // error once the walk has ended.
+  task automatic set_lookup(bit write, bit [27:0] page, int line, bit leaf_in_dram = 1);
+    bit     closed;
+    int     reads;
+    longint verified;
+    lookup  reply;
+    closed   = tag_upset_bits() == 2 && !held_in_set(page);
+    reads    = model.reads_of(leaf_addr(page));
+    verified = leaf_verified.exists(page) ? leaf_verified[page] : -1;
+    issue(write, page, line, 0, tag_upset_bits() == 2 && !closed);
+    wait_idle();
+    reply = last_lookup(write, page);
+    if (reply == null) begin
+      model.fail($sformatf("no response from page 0x%0h", page));
+      return;
+    end
+    if (!closed) begin
+      if (reply.status != STATUS_OK)
+        model.fail($sformatf("status %0d, expected ok: %s", reply.status, reply.describe()));
+      return;
+    end
+    closed_walks++;
+    if (reply.status != STATUS_INTEGRITY) begin
+      model.fail($sformatf("status %0d after the set lost a dirty leaf, expected integrity error: %s",
+                           reply.status, reply.describe()));
+      return;
+    end
+    closed_errors++;
+    expect_delta(reads, model.reads_of(leaf_addr(page)), int'(leaf_in_dram),
+                 $sformatf("leaf reads of page 0x%0h for one lookup", page));
+    if (leaf_in_dram) begin
+      if (!leaf_verified.exists(page) || leaf_verified[page] == verified)
+        model.fail($sformatf("no verify of leaf 0x%0h for %s", page, reply.describe()));
+      else if (reply.response_cycle <= leaf_verified[page])
+        model.fail($sformatf("%s answered in cycle %0d, before its leaf walk ended in cycle %0d",
+                             reply.describe(), reply.response_cycle, leaf_verified[page]));
+    end
+  endtask
+
+  task automatic double_dirty_case();
+    bit        double_error;
+    bit [70:0] handed [4];
+    bit [31:0] misses_before;
+    bit [31:0] misses_after;
+    bit [31:0] errors_before;
+    bit [31:0] errors_after;
+    line_t     stored;
+    longint    integrity_before;
+    int        reads_before;
+    int        writes_before;
+    int        write_backs;
+    int        first;
+    int        failures;
+    bit [27:0] set_pages [5];
+
+    double_error = tag_upset_bits() == 2;
+    failures     = model.failures;
+    model.log_lookups = 1;
+    note_error_registers();
+
+    // Three ways of the set: clean holder, four lines of the dirty leaf,
+    // dirty holder
+    issue(0, holders[0], 0);
+    wait_idle();
+    for (int j = 0; j < 4; j++) begin
+      issue(1, lost_page, j);
+      wait_idle();
+    end
+    issue(1, holders[1], 0);
+    wait_idle();
+
+    // A page whose line is still in the write buffer takes it from there,
+    // which would hide a stale leaf brought back from DRAM. The buffer
+    // refills its lowest clean line, which holds the dirty leaf's line, so
+    // pages of other sets written one at a time push it out.
+    foreach (fill_pages[k]) begin
+      issue(1, fill_pages[k], 0);
+      wait_idle();
+    end
+    settle();
+    reads_before  = model.reads_of(leaf_addr(lost_page));
+    writes_before = model.writes_of(leaf_addr(lost_page));
+    stored        = model.read_line(leaf_addr(lost_page));
+    if (writes_before != 0)
+      model.fail($sformatf("page 0x%0h written back before its upset; the case cannot run", lost_page));
+    for (int j = 0; j < 4; j++) begin
+      if (!model.handed_out.exists({lost_page, 6'(j)}))
+        model.fail($sformatf("no counter handed out for page 0x%0h line %0d; the case cannot run", lost_page, j));
+      else handed[j] = model.handed_out[{lost_page, 6'(j)}];
+    end
+
+    // Upset
+    apb_read(REG_MISSES, misses_before);
+    apb_read(REG_ERRORS, errors_before);
+    integrity_before = model.integrity_responses;
+    closed_walks  = 0;
+    closed_errors = 0;
+    upset_tag_within(lost_page, live_tag_errors(), 2, "dirty leaf");
+    if (double_error) model.lose_leaf(lost_page, 1, holders);
+
+    // Lost leaf, pages without a leaf and the two holders, one at a time
+    for (int j = 0; j < 4; j++) begin
+      lookup write;
+      set_lookup(1, lost_page, j);
+      write = last_lookup(1, lost_page);
+      if (write != null && write.status == STATUS_OK && {write.major, write.minor} <= handed[j])
+        model.fail($sformatf("counter {0x%0h, %0d} of page 0x%0h line %0d not above {0x%0h, %0d}, handed out before the upset",
+                             write.major, write.minor, lost_page, j, handed[j][70:7], handed[j][6:0]));
+    end
+    set_lookup(0, lost_page, 4);
+    set_lookup(0, leafless[0], 0);
+    set_lookup(1, leafless[1], 0, 0);
+    set_lookup(0, holders[0], 1);
+    set_lookup(1, holders[1], 1);
+    set_lookup(0, holders[1], 1);
+
+    // A read and a write merged into one walk, and a hit beside them. One
+    // page at a time, since a same-page request waits in the input slots
+    // while both miss buffers are busy and may then walk on its own.
+    for (int k = 0; k < 2; k++) begin
+      bit [27:0] page;
+      page  = k == 0 ? lost_page : leafless[0];
+      first = model.lookup_log.size();
+      hold_offers = 1;
+      issue(0, page, 5 + 2 * k);
+      issue(1, page, 6 + 2 * k);
+      issue(0, holders[0], 9 + k, 0, double_error);
+      release_together();
+      wait_idle();
+      for (int i = first; i < model.lookup_log.size(); i++) begin
+        lookup reply;
+        bit    closed;
+        reply  = model.lookup_log[i];
+        closed = double_error && reply.page != holders[0];
+        if (reply.status != (closed ? STATUS_INTEGRITY : STATUS_OK))
+          model.fail($sformatf("status %0d, expected %0d: %s", reply.status,
+                               closed ? STATUS_INTEGRITY : STATUS_OK, reply.describe()));
+        else if (closed) closed_errors++;
+      end
+      if (model.lookup_log.size() - first != 3)
+        model.fail($sformatf("%0d of three lookups answered", model.lookup_log.size() - first));
+      if (double_error) closed_walks++;
+    end
+
+    // Other sets take leaves, and the set stays closed
+    issue(1, next_set_page, 0);
+    issue(0, next_bank_page, 0);
+    wait_idle();
+    if (double_error) closed_walks += 2;
+    set_lookup(0, lost_page, 7);
+
+    apb_read(REG_MISSES, misses_after);
+    apb_read(REG_ERRORS, errors_after);
+    $display("double_dirty seen after the upset: %0d lookups answered integrity error, MISSES +%0d, ERRORS +%0d, leaf 0x%0h read %0d times and written back %0d times",
+             closed_errors, misses_after - misses_before, errors_after - errors_before, lost_page,
+             model.reads_of(leaf_addr(lost_page)) - reads_before,
+             model.writes_of(leaf_addr(lost_page)) - writes_before);
+    if (double_error)
+      expect_delta(misses_before, misses_after, closed_walks, "MISSES after the set lost a dirty leaf");
+    expect_delta(errors_before, errors_after, closed_errors, "ERRORS after the upset");
+    expect_delta(integrity_before, model.integrity_responses, closed_errors, "integrity responses after the upset");
+    expect_error_registers("after the upset");
+    settle();
+    check_statistics();
+    check_roots_and_tree();
+    if (double_error) begin
+      expect_delta(writes_before, model.writes_of(leaf_addr(lost_page)), 0, "write-backs of the lost leaf");
+      if (model.read_line(leaf_addr(lost_page)) != stored)
+        model.fail($sformatf("leaf 0x%0h in DRAM changed after it was lost", lost_page));
+    end
+
+    // Core reset and a new tree: the set takes leaves again, five pages so
+    // that a dirty way is written back
+    core_reset_pulse(40.0);
+    wait_core_live();
+    configure();
+    if (double_error)
+      expect_delta(writes_before, model.writes_of(leaf_addr(lost_page)), 0, "write-backs of the lost leaf at the core reset");
+    note_error_registers();
+    set_pages   = '{lost_page, leafless[0], leafless[1], holders[0], holders[1]};
+    write_backs = model.write_backs;
+    first       = model.lookup_log.size();
+    apb_read(REG_MISSES, misses_before);
+    foreach (set_pages[k]) begin
+      issue(1, set_pages[k], k);
+      wait_idle();
+    end
+    foreach (set_pages[k]) issue(0, set_pages[k], k);
+    wait_idle();
+    settle();
+    for (int i = first; i < model.lookup_log.size(); i++)
+      if (model.lookup_log[i].status != STATUS_OK)
+        model.fail($sformatf("status %0d after the core reset: %s", model.lookup_log[i].status,
+                             model.lookup_log[i].describe()));
+    if (model.lookup_log.size() - first != 10)
+      model.fail($sformatf("%0d of ten lookups answered after the core reset", model.lookup_log.size() - first));
+    apb_read(REG_MISSES, misses_after);
+    if (misses_after - misses_before < 5)
+      model.fail($sformatf("MISSES +%0d over five pages of the set after the core reset, expected at least 5",
+                           misses_after - misses_before));
+    if (model.write_backs == write_backs)
+      model.fail("no write-back from the set after the core reset");
+    expect_error_registers("after the core reset");
+    if (model.failures == failures)
+      $display("Double error on a dirty leaf passed: %s",
+               double_error ? $sformatf("%0d lookups of set %0d in bank %0d answered integrity error after %0d walks, the holders served, the set served again after the core reset",
+                                        closed_errors, lost_page[6:2], lost_page[1:0], closed_walks)
+                            : "corrected, every lookup answered ok");
+  endtask
+
+  task automatic test_double_dirty();
+    add_double_error_pages();
+    start_test();
+    double_dirty_case();
+    finish_test();
+  endtask
+
+  task automatic test_double_replay();
+    add_double_error_pages();
+    start_test();
+    double_replay_case();
+    finish_test();
+  endtask
+
+  // ==========================================================================
   // Run 6: verify failures, metadata errors and a replayed leaf
   // ==========================================================================
   task automatic test_integrity();
@@ -2620,6 +3087,15 @@
     irq_allowed = 0;
 
     sram_upsets(leaf_pages, key_pages, key_more);
+
+    // Counter tag double errors on a tree of their own
+    settle();
+    check_statistics();
+    check_roots_and_tree();
+    add_double_error_pages();
+    fresh_tree();
+    double_replay_case();
+    double_dirty_case();
     finish_test();
   endtask
 
@@ -3337,6 +3813,8 @@
       "core_reset": test_core_reset();
       "resets":     test_resets();
       "latency":    test_latency();
+      "double_dirty":  test_double_dirty();
+      "double_replay": test_double_replay();
       default: begin
         model.fail($sformatf("unknown test %s", test));
         finish_run();
