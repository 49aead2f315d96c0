// ============================================================================
// mtu_ref_pkg.sv
// Reference model of the translation unit
// ============================================================================

package mtu_ref_pkg;

  // ==========================================================================
  // Sizes and encodings
  // ==========================================================================
  typedef bit [511:0] line_t;
  typedef bit [55:0]  node_counter_t;

  localparam int STATUS_OK        = 0;
  localparam int STATUS_KEY_FAULT = 1;
  localparam int STATUS_INTEGRITY = 2;
  localparam int STATUS_RETRY     = 3;
  localparam int STATUS_UNINIT    = 4;

  localparam int REGION_LEAF     = 0;
  localparam int REGION_LEAF_MAC = 1;
  localparam int REGION_KEY      = 15;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================
  // Own generator so that every simulator draws the same stimulus
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) state = 1;
      repeat (4) void'(next64());
    endfunction

    function bit [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned next();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    // Uniform in lo .. hi
    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(next() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function line_t line();
      line_t value;
      for (int w = 0; w < 8; w++) value[64*w +: 64] = next64();
      return value;
    endfunction
  endclass

  // ==========================================================================
  // MAC of the crypto engine model
  // ==========================================================================
  function automatic bit [63:0] mix64(bit [63:0] value);
    value ^= value >> 33;
    value *= 64'hff51_afd7_ed55_8ccd;
    value ^= value >> 33;
    value *= 64'hc4ce_b9fe_1a85_ec53;
    value ^= value >> 33;
    return value;
  endfunction

  // A node's MAC covers its 448 counter bits only
  function automatic bit [63:0] mac_of(int level, bit [27:0] index, line_t line,
                                       bit [55:0] parent);
    bit [63:0] hash;
    int words;
    hash  = mix64({28'd0, 4'(level), 4'd0, index} ^ 64'h5851_f42d_4c95_7f2d);
    words = (level == 0) ? 8 : 7;
    for (int w = 0; w < words; w++) hash = mix64(hash ^ line[64*w +: 64] ^ 64'(w));
    hash = mix64(hash ^ {8'h5a, parent});
    return hash;
  endfunction

  // ==========================================================================
  // Line layouts
  // ==========================================================================
  function automatic bit [63:0] leaf_major(line_t line);
    return {line[256+31:256], line[31:0]};
  endfunction

  function automatic bit [6:0] leaf_minor(line_t line, int index);
    int half;
    int slot;
    half = index / 32;
    slot = index % 32;
    return line[256*half + 32 + 7*slot +: 7];
  endfunction

  function automatic line_t leaf_pack(bit [63:0] major, bit [6:0] minors [64]);
    line_t line;
    line = '0;
    for (int h = 0; h < 2; h++) begin
      line[256*h +: 32] = major[32*h +: 32];
      for (int m = 0; m < 32; m++) line[256*h + 32 + 7*m +: 7] = minors[32*h + m];
    end
    return line;
  endfunction

  function automatic node_counter_t node_counter(line_t line, int child);
    return line[56*child +: 56];
  endfunction

  function automatic bit [63:0] node_mac(line_t line);
    return line[511:448];
  endfunction

  // Shift from a page index to the index of its line at a region
  function automatic int region_shift(int region);
    if (region == REGION_LEAF) return 0;
    if (region == REGION_LEAF_MAC) return 3;
    if (region == REGION_KEY) return 4;
    return 3 * (region - 1);
  endfunction

  function automatic bit [31:0] meta_addr(int region, bit [27:0] index);
    return {4'(region), index};
  endfunction

  // ==========================================================================
  // Requests and page state
  // ==========================================================================
  class lookup;
    int unsigned   seq;
    bit            write;
    bit [9:0]      tag;
    bit [51:0]     addr;
    bit [11:0]     tenant;
    bit [27:0]     page;
    int            line;
    int            bank;
    bit            in_range;
    bit            enabled;
    longint        accept_cycle;
    bit            conflict_free;
    bit            expect_hit;
    bit            either;
    bit            before_start;

    bit            responded;
    longint        response_cycle;
    bit [5:0]      key_slot;
    bit [63:0]     major;
    bit [6:0]      minor;
    int            status;
    bit            reencrypt;

    function string describe();
      return $sformatf("%s tag %0d page 0x%0h line %0d tenant 0x%0h accepted %0d",
                       write ? "write" : "read", tag, page, line, tenant, accept_cycle);
    endfunction
  endclass

  class page_state;
    bit [63:0] major;
    bit [6:0]  minor [64];
    bit        held;
    bit [63:0] old_major;
    bit [6:0]  old_minor [64];
    bit [63:0] marked;
    lookup     pending [$];
  endclass

  // One holder of a bank's re-encryption entry, with the windows in which
  // its overflow and its last rewrite took effect
  class entry_period;
    bit [27:0] page;
    longint    take_accept;
    longint    take_response;
    bit        freed;
    longint    free_accept;
    longint    free_response;
    longint    must_free_before;
  endclass

  class key_alternative;
    bit [31:0] entry;
    longint    until_cycle;
  endclass

  class fault_scope;
    int        shift;
    bit [27:0] index;
  endclass

  // Leaf lost to a double error in its counter tag, with the pages that the
  // other ways of its set hold and the requests that waited for it
  class lost_leaf;
    bit [27:0] page;
    bit        dirty;
    longint    loss_cycle;
    bit [27:0] holders [$];
    lookup     waiting [$];
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class mtu_model;

    // Bench time and failure count
    longint      cycle;
    int          failures;
    int          notes;
    int          max_failures_printed = 40;

    // Configuration
    bit          enabled;
    bit          enable_changing;
    bit          leaf_write_checks;
    int          tree_starts;

    // DRAM contents, logical roots and the write-back being watched
    line_t       store [bit [31:0]];
    bit          written [bit [31:0]];
    line_t       previous [bit [31:0]];
    bit [63:0]   mac_history [bit [27:0]];
    bit [55:0]   root [16];
    int          chain_step;
    bit [27:0]   chain_page;
    line_t       chain_leaf;
    bit          chain_have_leaf;
    bit          chain_have_mac;
    line_t       chain_leaf_mac;
    line_t       chain_node [9];
    int          write_backs;
    int          leaf_reads;
    int          meta_reads;
    int          line_reads [bit [31:0]];
    int          line_writes [bit [31:0]];
    longint      read_cycle [bit [31:0]];
    longint      write_cycle [bit [31:0]];
    longint      sign_cycle [bit [31:0]];
    bit          since_start [bit [31:0]];
    bit [70:0]   handed_out [bit [33:0]];

    // Lookups
    int unsigned seq;
    lookup       outstanding [2][int];
    page_state   pages [bit [27:0]];
    line_t       initial_leaf [bit [27:0]];
    entry_period periods [4][$];
    lookup       unexplained_retries [4][$];
    key_alternative key_alternatives [bit [27:0]][$];
    fault_scope  faults [$];
    lost_leaf    lost_leaves [$];
    bit [70:0]   last_write_counter [bit [33:0]];
    bit          log_lookups;
    lookup       lookup_log [$];

    // Statistics since the last core reset
    longint      responses;
    longint      integrity_responses;
    longint      retry_responses;
    longint      key_fault_responses;
    longint      ok_writes;
    longint      overflows;
    longint      entry_frees;
    longint      hit_checks;
    int          hit_latency_max;
    int          response_latency_max;

    function new();
      root = '{default: 0};
      chain_step = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------
    function void fail(string text);
      failures++;
      if (failures <= max_failures_printed)
        $display("[%0t] cycle %0d BENCH ERROR: %s", $realtime, cycle, text);
    endfunction

    function void note(string text);
      notes++;
      if (notes <= 40) $display("[%0t] cycle %0d NOTE: %s", $realtime, cycle, text);
    endfunction

    // ------------------------------------------------------------------------
    // DRAM store
    // ------------------------------------------------------------------------
    // Lines never written read as a fixed pattern, so that a line that should
    // have been taken as zeros is noticed when it is used.
    function line_t read_line(bit [31:0] addr);
      if (store.exists(addr)) return store[addr];
      if (addr[31:28] == REGION_KEY) return '0;
      return {16{addr ^ 32'ha5c3_5a3c}};
    endfunction

    function int reads_of(bit [31:0] addr);
      return line_reads.exists(addr) ? line_reads[addr] : 0;
    endfunction

    function void put_line(bit [31:0] addr, line_t data);
      store[addr]       = data;
      written[addr]     = 1;
      since_start[addr] = 1;
    endfunction

    function int writes_of(bit [31:0] addr);
      return line_writes.exists(addr) ? line_writes[addr] : 0;
    endfunction

    function bit [31:0] key_entry(bit [27:0] page);
      line_t line;
      line = read_line(meta_addr(REGION_KEY, page >> 4));
      return line[32*page[3:0] +: 32];
    endfunction

    // A change while the unit may hold the old entry keeps it as an
    // alternative until the invalidation that covers it has finished
    function void set_key(bit [27:0] page, bit [11:0] tenant, bit [5:0] slot, bit valid,
                          bit live = 0);
      line_t line;
      bit [31:0] addr;
      bit [31:0] entry;
      addr  = meta_addr(REGION_KEY, page >> 4);
      line  = read_line(addr);
      entry = {13'd0, valid, slot, tenant};
      if (live && line[32*page[3:0] +: 32] != entry) begin
        key_alternative alternative = new();
        alternative.entry       = line[32*page[3:0] +: 32];
        alternative.until_cycle = NEVER;
        key_alternatives[page].push_back(alternative);
      end
      line[32*page[3:0] +: 32] = entry;
      put_line(addr, line);
    endfunction

    // The unit may use a replaced key entry until an invalidation that covers
    // it has finished
    function void key_invalidation_done(bit all_pages, bit [27:0] page);
      foreach (key_alternatives[p]) begin
        if (all_pages || p == page) begin
          key_alternative list [$];
          list = key_alternatives[p];
          foreach (list[i])
            if (list[i].until_cycle == NEVER) list[i].until_cycle = cycle;
        end
      end
    endfunction

    // Logical content of a tree line: zeros when its parent counter is zero
    function node_counter_t parent_counter(int level, bit [27:0] index);
      line_t parent;
      if (level == 8) return root[index[3:0]];
      if (parent_counter(level + 1, index >> 3) == 0) return 0;
      parent = read_line(meta_addr(level + 2, index >> 3));
      return node_counter(parent, index[2:0]);
    endfunction

    function line_t logical_node(int level, bit [27:0] index);
      if (parent_counter(level, index) == 0) return '0;
      return read_line(meta_addr(level + 1, index));
    endfunction

    // ------------------------------------------------------------------------
    // Tree preload
    // ------------------------------------------------------------------------
    // Leaves are given with their L1 counters; the nodes above them get
    // random non-zero counters and the roots are returned for the registers.
    function void preload_tree(line_t leaves [bit [27:0]], random_source source);
      node_counter_t counters [bit [31:0]];
      bit [27:0] index;

      foreach (leaves[p]) begin
        index = p;
        counters[meta_addr(REGION_LEAF, p)] = 56'(source.range(1, 1 << 20));
        for (int k = 1; k <= 8; k++) begin
          index = index >> 3;
          if (!counters.exists(meta_addr(k + 1, index)))
            counters[meta_addr(k + 1, index)] = 56'(source.range(1, 1 << 24)) << source.range(0, 20);
        end
      end

      // Lines from the top down, signed with their parents
      for (int k = 8; k >= 1; k--) begin
        foreach (counters[a]) begin
          if (a[31:28] == k + 1) begin
            line_t node;
            node = '0;
            for (int c = 0; c < 8; c++) begin
              bit [31:0] child;
              child = (k == 1) ? meta_addr(REGION_LEAF, {a[24:0], 3'(c)})
                               : meta_addr(k, {a[24:0], 3'(c)});
              if (counters.exists(child)) node[56*c +: 56] = counters[child];
            end
            if (k == 8) root[a[3:0]] = counters[a];
            node[511:448] = mac_of(k, a[27:0], node, counters[a]);
            put_line(a, node);
          end
        end
      end

      foreach (leaves[p]) begin
        line_t macs;
        bit [31:0] mac_addr;
        mac_addr = meta_addr(REGION_LEAF_MAC, p >> 3);
        macs = read_line(mac_addr);
        macs[64*p[2:0] +: 64] = mac_of(0, p, leaves[p], counters[meta_addr(REGION_LEAF, p)]);
        put_line(mac_addr, macs);
        put_line(meta_addr(REGION_LEAF, p), leaves[p]);
        initial_leaf[p] = leaves[p];
      end
    endfunction

    // ------------------------------------------------------------------------
    // Metadata port traffic
    // ------------------------------------------------------------------------
    function line_t meta_read(bit [31:0] addr);
      meta_reads++;
      if (addr[31:28] == REGION_LEAF) leaf_reads++;
      if (line_reads.exists(addr)) line_reads[addr]++;
      else line_reads[addr] = 1;
      read_cycle[addr] = cycle;
      if (addr[31:28] <= 9 && !since_start.exists(addr))
        fail($sformatf("metadata read of region %0d index 0x%0h, a line not written since the tree was started",
                       addr[31:28], addr[27:0]));
      if (addr[31:28] == REGION_LEAF) check_leaf_current(addr[27:0]);
      return read_line(addr);
    endfunction

    // A leaf read must see every counter already handed out for its lines,
    // so it may not overtake the page's write-back
    function void check_leaf_current(bit [27:0] page);
      line_t leaf;
      if (integrity_allowed(page) || in_lost_set(page)) return;
      leaf = read_line(meta_addr(REGION_LEAF, page));
      for (int j = 0; j < 64; j++) begin
        bit [33:0] key;
        bit [70:0] stored;
        key    = {page, 6'(j)};
        stored = {leaf_major(leaf), leaf_minor(leaf, j)};
        if (handed_out.exists(key) && stored < handed_out[key]) begin
          fail($sformatf("leaf 0x%0h read with line %0d at {0x%0h, %0d} in DRAM after {0x%0h, %0d} was handed out",
                         page, j, stored[70:7], stored[6:0], handed_out[key][70:7], handed_out[key][6:0]));
          break;
        end
      end
    endfunction

    // A replayed leaf comes back with its MAC from before its last write-back
    function void replay(bit [27:0] page, output line_t leaf, output line_t macs);
      bit [31:0] leaf_addr;
      bit [31:0] mac_addr;
      leaf_addr = meta_addr(REGION_LEAF, page);
      mac_addr  = meta_addr(REGION_LEAF_MAC, page >> 3);
      leaf = previous.exists(leaf_addr) ? previous[leaf_addr] : read_line(leaf_addr);
      macs = read_line(mac_addr);
      if (mac_history.exists(page)) macs[64*page[2:0] +: 64] = mac_history[page];
    endfunction

    // Write-backs follow the order of the specification: leaf and leaf-MAC
    // line, then L1 to L8, and each is checked against the tree when the L8
    // write closes it.
    function void meta_write(bit [31:0] addr, line_t data);
      int region;
      bit [27:0] index;
      region = addr[31:28];
      index  = addr[27:0];
      if (line_writes.exists(addr)) line_writes[addr]++;
      else line_writes[addr] = 1;
      write_cycle[addr] = cycle;

      if (region == REGION_KEY || (region > 9)) begin
        fail($sformatf("metadata write to region %0d index 0x%0h", region, index));
        return;
      end
      if (region == REGION_LEAF && lost_dirty(index))
        fail($sformatf("leaf 0x%0h written back after its counter tag was lost", index));
      if (region == REGION_LEAF && leaf_write_checks) check_leaf_written(index, data);

      if (chain_step == 0) begin
        if (region == REGION_LEAF && !chain_have_leaf) begin
          if (chain_have_mac && (index >> 3) != chain_page >> 3)
            fail($sformatf("leaf 0x%0h written back with leaf-MAC line 0x%0h", index, chain_page >> 3));
          chain_page      = index;
          chain_have_leaf = 1;
          chain_leaf      = data;
        end else if (region == REGION_LEAF_MAC && !chain_have_mac) begin
          chain_have_mac = 1;
          chain_leaf_mac = data;
          if (chain_have_leaf && index != chain_page >> 3)
            fail($sformatf("leaf-MAC line 0x%0h written back with leaf 0x%0h", index, chain_page));
          if (!chain_have_leaf) chain_page = {index, 3'd0};
        end else if (region == 2 && chain_have_leaf && chain_have_mac) begin
          if (index != chain_page >> 3)
            fail($sformatf("L1 node 0x%0h written back after leaf 0x%0h", index, chain_page));
          chain_step = 1;
        end else begin
          fail($sformatf("metadata write region %0d index 0x%0h out of write-back order (leaf %0d, leaf-MAC %0d)",
                         region, index, chain_have_leaf, chain_have_mac));
          return;
        end
      end else begin
        if (region != chain_step + 2 || index != chain_page >> (3 * (chain_step + 1))) begin
          fail($sformatf("metadata write region %0d index 0x%0h, expected L%0d of leaf 0x%0h",
                         region, index, chain_step + 1, chain_page));
          chain_step = 0;
          chain_have_leaf = 0;
          chain_have_mac = 0;
          return;
        end
        chain_step++;
      end

      // Node counters: the child's counter is bumped by one, the others stay
      if (region >= 2) begin
        int level;
        line_t old_line;
        bit [2:0] child;
        level  = region - 1;
        old_line = logical_node(level, index);
        child  = chain_page[3*(level-1) +: 3];
        for (int c = 0; c < 8; c++) begin
          node_counter_t expected;
          expected = node_counter(old_line, c) + ((c == child) ? 1 : 0);
          if (node_counter(data, c) != expected)
            fail($sformatf("L%0d node 0x%0h counter %0d written as 0x%0h, expected 0x%0h",
                           level, index, c, node_counter(data, c), expected));
        end
        chain_node[level] = data;
      end

      if (region == REGION_LEAF_MAC) begin
        line_t old_line;
        old_line = read_line(addr);
        for (int c = 0; c < 8; c++)
          if (old_line[64*c +: 64] != data[64*c +: 64])
            mac_history[{index, 3'(c)}] = old_line[64*c +: 64];
      end
      if (written.exists(addr)) previous[addr] = store[addr];
      put_line(addr, data);

      if (chain_step == 8) begin
        bit [55:0] parent;
        write_backs++;
        if (mac_of(0, chain_page, chain_leaf, node_counter(chain_node[1], chain_page[2:0]))
            != chain_leaf_mac[64*chain_page[2:0] +: 64])
          fail($sformatf("leaf 0x%0h written back with a MAC that fails its new L1 counter", chain_page));
        for (int k = 1; k <= 8; k++) begin
          bit [27:0] node_index;
          node_index = chain_page >> (3 * k);
          if (k == 8) parent = root[node_index[3:0]] + 1;
          else parent = node_counter(chain_node[k + 1], node_index[2:0]);
          if (mac_of(k, node_index, chain_node[k], parent) != node_mac(chain_node[k]))
            fail($sformatf("L%0d node 0x%0h written back with a MAC that fails its new parent 0x%0h",
                           k, node_index, parent));
        end
        root[chain_page[27:24]]++;
        chain_step      = 0;
        chain_have_leaf = 0;
        chain_have_mac  = 0;
      end
    endfunction

    function bit write_back_open();
      return chain_step != 0 || chain_have_leaf || chain_have_mac;
    endfunction

    // Every line below a non-zero counter verifies against it
    function void check_tree(int root_index);
      check_subtree(8, 28'(root_index), root[root_index]);
    endfunction

    function void check_subtree(int level, bit [27:0] index, node_counter_t parent);
      line_t line;
      if (parent == 0) return;
      if (level == 0) begin
        line_t macs;
        if (!written.exists(meta_addr(REGION_LEAF, index))) begin
          fail($sformatf("leaf 0x%0h has parent counter 0x%0h but was never written", index, parent));
          return;
        end
        line = read_line(meta_addr(REGION_LEAF, index));
        macs = read_line(meta_addr(REGION_LEAF_MAC, index >> 3));
        if (mac_of(0, index, line, parent) != macs[64*index[2:0] +: 64])
          fail($sformatf("leaf 0x%0h in DRAM fails its parent counter 0x%0h", index, parent));
        return;
      end
      if (!written.exists(meta_addr(level + 1, index))) begin
        fail($sformatf("L%0d node 0x%0h has parent counter 0x%0h but was never written", level, index, parent));
        return;
      end
      line = read_line(meta_addr(level + 1, index));
      if (mac_of(level, index, line, parent) != node_mac(line))
        fail($sformatf("L%0d node 0x%0h in DRAM fails its parent counter 0x%0h", level, index, parent));
      for (int c = 0; c < 8; c++)
        check_subtree(level - 1, {index[24:0], 3'(c)}, node_counter(line, c));
    endfunction

    // ------------------------------------------------------------------------
    // Integrity faults injected by the partners
    // ------------------------------------------------------------------------
    function void allow_integrity(int shift, bit [27:0] index);
      fault_scope scope = new();
      scope.shift = shift;
      scope.index = index;
      faults.push_back(scope);
    endfunction

    function void clear_integrity();
      faults.delete();
    endfunction

    function bit integrity_allowed(bit [27:0] page);
      foreach (faults[i])
        if ((page >> faults[i].shift) == faults[i].index) return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Leaves lost to counter tag double errors
    // ------------------------------------------------------------------------
    // A clean loss allows integrity errors for the requests of its page that
    // waited at the loss and for those merged behind them. A dirty loss, up
    // to the core reset, allows them for every page of its bank's set that
    // no other way holds, and requires them for lookups accepted after it.
    function void lose_leaf(bit [27:0] page, bit dirty, bit [27:0] holders [$]);
      lost_leaf loss = new();
      page_state state;
      loss.page       = page;
      loss.dirty      = dirty;
      loss.loss_cycle = cycle;
      loss.holders    = holders;
      state = page_of(page);
      foreach (state.pending[i])
        if (!state.pending[i].responded) loss.waiting.push_back(state.pending[i]);
      lost_leaves.push_back(loss);
    endfunction

    // Pages of the bank's set with no leaf in it
    function bit closes(lost_leaf loss, bit [27:0] page);
      if (!loss.dirty || page[6:0] != loss.page[6:0]) return 0;
      foreach (loss.holders[i]) if (loss.holders[i] == page) return 0;
      return 1;
    endfunction

    function bit in_lost_set(bit [27:0] page);
      foreach (lost_leaves[i]) if (closes(lost_leaves[i], page)) return 1;
      return 0;
    endfunction

    function bit lost_dirty(bit [27:0] page);
      foreach (lost_leaves[i]) if (lost_leaves[i].dirty && lost_leaves[i].page == page) return 1;
      return 0;
    endfunction

    // Requests of the page merge into its buffer until the last waiting one
    // has been answered
    function bit lost_allows(lookup request);
      foreach (lost_leaves[i]) begin
        lost_leaf loss = lost_leaves[i];
        longint   last_answer;
        if (closes(loss, request.page) && request.response_cycle >= loss.loss_cycle) return 1;
        if (loss.dirty || request.page != loss.page) continue;
        last_answer = -1;
        foreach (loss.waiting[w]) begin
          if (loss.waiting[w] == request) return 1;
          if (loss.waiting[w].response_cycle > last_answer) last_answer = loss.waiting[w].response_cycle;
        end
        if (request.accept_cycle > loss.loss_cycle && request.accept_cycle <= last_answer) return 1;
      end
      return 0;
    endfunction

    // A walk that starts after a dirty loss in its set hands out no counter
    function bit lost_requires(lookup request);
      foreach (lost_leaves[i])
        if (closes(lost_leaves[i], request.page) && request.accept_cycle > lost_leaves[i].loss_cycle) return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Tree started again without a core reset
    // ------------------------------------------------------------------------
    // Called at the first root write taken. With CTRL.enable 0 and the unit
    // idle nothing moves at the ports until CTRL.enable is set, so the write
    // that makes the banks drop the old tree does not matter. Under zero
    // roots every line reads as zero and none is read before its first
    // write-back. Lookups still outstanding must be answered uninitialised.
    function void start_tree();
      lookup left [$];
      if (write_back_open())
        fail($sformatf("a root write was taken during the write-back of leaf 0x%0h", chain_page));
      for (int port = 0; port < 2; port++) begin
        lookup waiting [int];
        waiting = outstanding[port];
        foreach (waiting[tag]) begin
          int at;
          at = left.size();
          while (at > 0 && left[at - 1].seq > waiting[tag].seq) at--;
          left.insert(at, waiting[tag]);
        end
      end
      pages.delete();
      initial_leaf.delete();
      for (int b = 0; b < 4; b++) periods[b].delete();
      lost_leaves.delete();
      last_write_counter.delete();
      since_start.delete();
      handed_out.delete();
      chain_step      = 0;
      chain_have_leaf = 0;
      chain_have_mac  = 0;
      foreach (left[i]) begin
        page_state state;
        left[i].before_start = 1;
        if (!left[i].in_range) continue;
        state = page_of(left[i].page);
        state.pending.push_back(left[i]);
      end
      tree_starts++;
    endfunction

    // A leaf written back holds no counter above those handed out for its
    // lines, except the zero minors of a major raised by an overflow
    function void check_leaf_written(bit [27:0] page, line_t data);
      bit [70:0] allowed [64];
      bit [63:0] top_major;
      line_t     start;
      start = initial_leaf.exists(page) ? initial_leaf[page] : '0;
      top_major = 0;
      for (int j = 0; j < 64; j++) begin
        bit [33:0] key;
        key = {page, 6'(j)};
        allowed[j] = {leaf_major(start), leaf_minor(start, j)};
        if (handed_out.exists(key) && handed_out[key] > allowed[j]) allowed[j] = handed_out[key];
        if (allowed[j][70:7] > top_major) top_major = allowed[j][70:7];
      end
      if (leaf_major(data) > top_major) begin
        fail($sformatf("leaf 0x%0h written back with major 0x%0h, above every counter handed out (0x%0h)",
                       page, leaf_major(data), top_major));
        return;
      end
      for (int j = 0; j < 64; j++) begin
        if ({leaf_major(data), leaf_minor(data, j)} > allowed[j] && leaf_minor(data, j) != 0) begin
          fail($sformatf("leaf 0x%0h written back with line %0d at {0x%0h, %0d}, never handed out (last {0x%0h, %0d})",
                         page, j, leaf_major(data), leaf_minor(data, j), allowed[j][70:7], allowed[j][6:0]));
          return;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    function void core_reset();
      for (int port = 0; port < 2; port++) outstanding[port].delete();
      pages.delete();
      initial_leaf.delete();
      for (int b = 0; b < 4; b++) begin
        periods[b].delete();
        unexplained_retries[b].delete();
      end
      key_alternatives.delete();
      faults.delete();
      lost_leaves.delete();
      last_write_counter.delete();
      since_start.delete();
      handed_out.delete();
      enabled             = 0;
      root                = '{default: 0};
      chain_step          = 0;
      chain_have_leaf     = 0;
      chain_have_mac      = 0;
      responses           = 0;
      integrity_responses = 0;
      retry_responses     = 0;
      leaf_reads          = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Lookups
    // ------------------------------------------------------------------------
    function page_state page_of(bit [27:0] page);
      if (!pages.exists(page)) begin
        page_state state = new();
        line_t leaf;
        leaf = initial_leaf.exists(page) ? initial_leaf[page] : '0;
        state.major = leaf_major(leaf);
        for (int j = 0; j < 64; j++) state.minor[j] = leaf_minor(leaf, j);
        pages[page] = state;
      end
      return pages[page];
    endfunction

    function int outstanding_count();
      return outstanding[0].size() + outstanding[1].size();
    endfunction

    function bit tag_busy(bit write, bit [9:0] tag);
      return outstanding[write].exists(tag);
    endfunction

    function void accept(lookup request);
      request.seq       = seq++;
      request.page      = request.addr[39:12];
      request.line      = request.addr[11:6];
      request.bank      = request.addr[13:12];
      request.in_range  = request.addr[51:40] == 0;
      request.enabled   = enabled;
      request.either    = enable_changing;
      if (outstanding[request.write].exists(request.tag))
        fail($sformatf("bench reused tag %0d", request.tag));
      outstanding[request.write][request.tag] = request;
      if (request.in_range) begin
        page_state state;
        state = page_of(request.page);
        state.pending.push_back(request);
      end
    endfunction

    function void respond(bit write, bit [9:0] tag, bit [5:0] key_slot, bit [63:0] major,
                          bit [6:0] minor, int status, bit reencrypt);
      lookup request;
      if (!outstanding[write].exists(tag)) begin
        fail($sformatf("%s response with tag %0d that no outstanding request has",
                       write ? "write" : "read", tag));
        return;
      end
      request = outstanding[write][tag];
      outstanding[write].delete(tag);
      request.responded      = 1;
      request.response_cycle = cycle;
      request.key_slot       = key_slot;
      request.major          = major;
      request.minor          = minor;
      request.status         = status;
      request.reencrypt      = reencrypt;
      responses++;
      if (status == STATUS_INTEGRITY) integrity_responses++;
      if (status == STATUS_RETRY) retry_responses++;
      if (status == STATUS_KEY_FAULT) key_fault_responses++;
      if (status > 4) fail($sformatf("status %0d for %s", status, request.describe()));
      if (write && status == STATUS_OK && request.in_range) begin
        bit [33:0] key;
        key = {request.page, 6'(request.line)};
        if (!handed_out.exists(key) || {major, minor} > handed_out[key]) handed_out[key] = {major, minor};
      end
      if (log_lookups) lookup_log.push_back(request);

      if (cycle - request.accept_cycle > response_latency_max)
        response_latency_max = int'(cycle - request.accept_cycle);
      if (request.expect_hit && request.conflict_free) begin
        int latency;
        latency = int'(cycle - request.accept_cycle);
        hit_checks++;
        if (latency > hit_latency_max) hit_latency_max = latency;
        if (latency > 8)
          fail($sformatf("conflict-free hit answered after %0d cycles: %s", latency, request.describe()));
      end

      if (!request.in_range) check_outside(request);
      else commit(page_of(request.page));
    endfunction

    function void expect_zero_fields(lookup request);
      if (request.key_slot != 0 || request.major != 0 || request.minor != 0 || request.reencrypt != 0)
        fail($sformatf("status %0d with non-zero fields (slot %0d major 0x%0h minor %0d reencrypt %0d): %s",
                       request.status, request.key_slot, request.major, request.minor,
                       request.reencrypt, request.describe()));
    endfunction

    function void check_outside(lookup request);
      int expected;
      expected = request.enabled ? STATUS_KEY_FAULT : STATUS_UNINIT;
      if (request.status != expected)
        fail($sformatf("status %0d, expected %0d: %s", request.status, expected, request.describe()));
      expect_zero_fields(request);
    endfunction

    function void commit(page_state state);
      while (state.pending.size() > 0 && state.pending[0].responded) begin
        lookup request;
        request = state.pending.pop_front();
        check_lookup(state, request);
      end
    endfunction

    // Key entries that the request may have been served from
    function void key_candidates(lookup request, ref bit [31:0] entries [$]);
      entries.delete();
      entries.push_back(key_entry(request.page));
      if (key_alternatives.exists(request.page)) begin
        key_alternative list [$];
        list = key_alternatives[request.page];
        foreach (list[i])
          if (request.accept_cycle <= list[i].until_cycle) entries.push_back(list[i].entry);
      end
    endfunction

    function void check_lookup(page_state state, lookup request);
      bit [31:0] entries [$];
      bit        any_pass;
      bit        any_fault;
      bit        slot_match;
      int        j;

      if (request.before_start) begin
        if (request.status != STATUS_UNINIT)
          fail($sformatf("status %0d after the tree was started again: %s", request.status, request.describe()));
        expect_zero_fields(request);
        return;
      end
      if (request.either && request.status == STATUS_UNINIT) begin
        expect_zero_fields(request);
        return;
      end

      if (!request.enabled && !request.either) begin
        if (request.status != STATUS_UNINIT)
          fail($sformatf("status %0d while disabled: %s", request.status, request.describe()));
        expect_zero_fields(request);
        return;
      end

      // Key check
      key_candidates(request, entries);
      foreach (entries[i]) begin
        if (entries[i][18] && entries[i][11:0] == request.tenant) begin
          any_pass = 1;
          if (entries[i][17:12] == request.key_slot) slot_match = 1;
        end else begin
          any_fault = 1;
        end
      end
      if (request.status == STATUS_KEY_FAULT) begin
        if (!any_fault) fail($sformatf("key fault on a valid entry: %s", request.describe()));
        expect_zero_fields(request);
        return;
      end
      if (!any_pass) begin
        fail($sformatf("status %0d where the key entry faults: %s", request.status, request.describe()));
        return;
      end

      // Integrity
      if (request.status == STATUS_INTEGRITY) begin
        if (!integrity_allowed(request.page) && !lost_allows(request))
          fail($sformatf("integrity error without a fault: %s", request.describe()));
        expect_zero_fields(request);
        return;
      end
      if (lost_requires(request)) begin
        fail($sformatf("status %0d in a set that lost a dirty leaf: %s", request.status, request.describe()));
        return;
      end

      j = request.line;
      if (request.status == STATUS_OK && !slot_match)
        fail($sformatf("key slot %0d does not match the key table: %s", request.key_slot, request.describe()));

      if (!request.write) begin
        bit [63:0] major;
        bit [6:0]  minor;
        if (request.status != STATUS_OK) begin
          fail($sformatf("read answered with status %0d: %s", request.status, request.describe()));
          return;
        end
        if (state.held && !state.marked[j]) begin
          major = state.old_major;
          minor = state.old_minor[j];
        end else begin
          major = state.major;
          minor = state.minor[j];
        end
        check_counter(request, major, minor, 0, state.held);
        return;
      end

      // Writes
      if (state.minor[j] != 127) begin
        bit [6:0] minor;
        if (request.status != STATUS_OK) begin
          fail($sformatf("write without overflow answered with status %0d: %s", request.status, request.describe()));
          return;
        end
        minor = state.minor[j] + 1;
        check_counter(request, state.major, minor, 0, state.held);
        state.minor[j] = minor;
        note_write(request, state.major, minor);
        if (state.held) begin
          state.marked[j] = 1;
          if (&state.marked) free_entry(state, request);
        end
        return;
      end

      if (state.held) begin
        if (request.status != STATUS_RETRY)
          fail($sformatf("overflow of a page that holds the entry answered with status %0d: %s",
                         request.status, request.describe()));
        else expect_zero_fields(request);
        return;
      end

      if (request.status == STATUS_RETRY) begin
        expect_zero_fields(request);
        if (!busy_possible(request)) unexplained_retries[request.bank].push_back(request);
        return;
      end

      if (request.status != STATUS_OK) begin
        fail($sformatf("overflowing write answered with status %0d: %s", request.status, request.describe()));
        return;
      end
      check_counter(request, state.major + 1, 0, 1, 0);
      take_entry(state, request);
      note_write(request, state.major, 0);
    endfunction

    function void check_counter(lookup request, bit [63:0] major, bit [6:0] minor,
                                bit reencrypt, bit reencrypt_free);
      if (request.major != major || request.minor != minor)
        fail($sformatf("counter {0x%0h, %0d}, expected {0x%0h, %0d}: %s",
                       request.major, request.minor, major, minor, request.describe()));
      if (!reencrypt_free && request.reencrypt != reencrypt)
        fail($sformatf("reencrypt %0d, expected %0d: %s", request.reencrypt, reencrypt, request.describe()));
    endfunction

    function void note_write(lookup request, bit [63:0] major, bit [6:0] minor);
      bit [33:0] key;
      key = {request.page, 6'(request.line)};
      ok_writes++;
      if (last_write_counter.exists(key) && {major, minor} <= last_write_counter[key])
        fail($sformatf("write counter {0x%0h, %0d} not above the line's earlier one: %s",
                       major, minor, request.describe()));
      last_write_counter[key] = {major, minor};
    endfunction

    // ------------------------------------------------------------------------
    // Re-encryption entry of a bank
    // ------------------------------------------------------------------------
    // Effect times are known only as windows from acceptance to response, so
    // a retry needs some holder whose window allows it, and a take needs the
    // previous holder to have been able to free the entry first.
    function bit busy_possible(lookup request);
      entry_period list [$];
      list = periods[request.bank];
      foreach (list[i]) begin
        entry_period period = list[i];
        if (period.take_accept < request.response_cycle &&
            (!period.freed || period.free_response > request.accept_cycle))
          return 1;
      end
      return 0;
    endfunction

    function void take_entry(page_state state, lookup request);
      entry_period period = new();
      entry_period last;
      overflows++;
      period.page             = request.page;
      period.take_accept      = request.accept_cycle;
      period.take_response    = request.response_cycle;
      period.must_free_before = NEVER;
      if (periods[request.bank].size() > 0) begin
        last = periods[request.bank][$];
        if (last.freed) begin
          if (last.free_accept >= request.response_cycle)
            fail($sformatf("bank %0d entry taken by page 0x%0h before page 0x%0h freed it",
                           request.bank, request.page, last.page));
        end else if (last.take_response > request.accept_cycle) begin
          // Both overflows overlapped, so either may have come first
          periods[request.bank].insert(periods[request.bank].size() - 1, period);
          period = null;
        end else begin
          if (request.response_cycle < last.must_free_before)
            last.must_free_before = request.response_cycle;
        end
      end
      if (period != null) periods[request.bank].push_back(period);

      state.held      = 1;
      state.old_major = state.major;
      state.old_minor = state.minor;
      state.marked    = 64'd1 << request.line;
      state.major     = state.major + 1;
      state.minor     = '{default: 0};
      recheck_retries(request.bank);
    endfunction

    function void free_entry(page_state state, lookup request);
      entry_period list [$];
      list = periods[request.bank];
      foreach (list[i]) begin
        entry_period period = list[i];
        if (period.page == request.page && !period.freed) begin
          period.freed         = 1;
          period.free_accept   = request.accept_cycle;
          period.free_response = request.response_cycle;
          if (period.free_accept >= period.must_free_before)
            fail($sformatf("bank %0d entry of page 0x%0h freed after another page took it",
                           request.bank, request.page));
          break;
        end
      end
      entry_frees++;
      state.held   = 0;
      state.marked = 0;
    endfunction

    function void recheck_retries(int bank);
      lookup list [$];
      lookup still [$];
      list = unexplained_retries[bank];
      foreach (list[i]) if (!busy_possible(list[i])) still.push_back(list[i]);
      unexplained_retries[bank] = still;
    endfunction

    // ------------------------------------------------------------------------
    // End of a phase: everything answered and explained
    // ------------------------------------------------------------------------
    function void check_drained();
      for (int port = 0; port < 2; port++) begin
        lookup waiting [int];
        waiting = outstanding[port];
        foreach (waiting[tag]) fail($sformatf("no response: %s", waiting[tag].describe()));
      end
      foreach (pages[p])
        if (pages[p].pending.size() != 0)
          fail($sformatf("page 0x%0h has %0d lookups never checked", p, pages[p].pending.size()));
      for (int b = 0; b < 4; b++) begin
        lookup retries [$];
        entry_period list [$];
        int holders;
        recheck_retries(b);
        retries = unexplained_retries[b];
        foreach (retries[i])
          fail($sformatf("retry while the entry of bank %0d was free: %s", b, retries[i].describe()));
        unexplained_retries[b].delete();
        holders = 0;
        list = periods[b];
        foreach (list[i]) begin
          if (!list[i].freed) holders++;
          if (!list[i].freed && list[i].must_free_before != NEVER)
            fail($sformatf("bank %0d entry held by page 0x%0h while another page took it", b, list[i].page));
        end
        if (holders > 1) fail($sformatf("bank %0d entry held by %0d pages at once", b, holders));
      end
    endfunction

  endclass

  // Shared by the bench and its agents
  mtu_model model = new();

endpackage
