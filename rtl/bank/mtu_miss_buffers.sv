// ============================================================================
// mtu_miss_buffers.sv
// Miss buffers, merged request pool, miss and fill ports
// ============================================================================

// Each buffer owns one page until every request merged on it has been
// replayed through the pipeline and no key table read of it is outstanding,
// since fills are matched by buffer number alone. The buffer keeps its own
// copy of the key entry, so replays never miss the key cache, and the page's
// leaf is pinned in the counter cache from the moment it is there until the
// buffer frees.
// An install that ends with an error (a set holding a lost leaf) leaves the
// buffer's leaf in error, so its requests are answered with integrity error.
module mtu_miss_buffers
  import mtu_pkg::*;
#(
  parameter int MISS_BUFFERS = 2
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_mode,

  // Page compare (S4)
  input  logic [PAGE_BITS-1:0]                      compare_page,
  output logic [MISS_BUFFERS-1:0]                   compare_match,

  // State for the compute stage and for admission
  output logic [MISS_BUFFERS-1:0]                   buffer_valid,
  output logic [BUFFER_ID_BITS-1:0]                 free_buffer,
  output logic [3:0]                                free_buffers,
  output logic [4:0]                                free_slots,

  // Append a request (S5), to a new buffer or by merge
  input  logic                                      append_valid,
  input  logic                                      append_new,
  input  logic [BUFFER_ID_BITS-1:0]                 append_buffer,
  input  logic [PAGE_BITS-1:0]                      append_page,
  input  logic                                      append_key_have,
  input  logic                                      append_key_valid,
  input  logic [TENANT_BITS-1:0]                    append_owner,
  input  logic [KEY_SLOT_BITS-1:0]                  append_slot,
  input  logic                                      append_leaf_cached,
  input  logic                                      append_write,
  input  logic [LINE_IN_PAGE-1:0]                   append_line,
  input  logic [TENANT_BITS-1:0]                    append_tenant,
  input  logic [TAG_BITS-1:0]                       append_tag,

  // Replay candidate
  output logic                                      replay_valid,
  output logic [BUFFER_ID_BITS-1:0]                 replay_buffer,
  output logic                                      replay_write,
  output logic [PAGE_BITS-1:0]                      replay_page,
  output logic [LINE_IN_PAGE-1:0]                   replay_line,
  output logic [TENANT_BITS-1:0]                    replay_tenant,
  output logic [TAG_BITS-1:0]                       replay_tag,
  input  logic                                      replay_take,
  input  logic                                      replay_hold,
  input  logic [MISS_BUFFERS-1:0]                   replay_in_pipe,

  // Key copy of a replayed request (S5)
  input  logic [BUFFER_ID_BITS-1:0]                 key_buffer,
  output logic                                      key_known,
  output logic                                      key_valid,
  output logic [TENANT_BITS-1:0]                    key_owner,
  output logic [KEY_SLOT_BITS-1:0]                  key_slot,
  output logic                                      key_error,

  // Fill port register
  input  logic                                      fill_valid,
  input  logic                                      fill_key,
  input  logic                                      fill_error,
  input  logic                                      fill_beat,
  input  logic [BUFFER_ID_BITS-1:0]                 fill_buffer,
  input  logic [BEAT_BITS-1:0]                      fill_data,

  // Miss port
  output logic                                      miss_valid,
  output logic                                      miss_key,
  output logic [PAGE_BITS-1:0]                      miss_page,
  output logic [BUFFER_ID_BITS-1:0]                 miss_buffer,
  input  logic                                      miss_credit,
  input  logic                                      evict_hold,
  input  logic [PAGE_BITS-1:0]                      evict_page,

  // Key install into the key cache
  output logic                                      key_install_valid,
  output logic [PAGE_BITS-1:0]                      key_install_page,
  output logic                                      key_install_key_valid,
  output logic [TENANT_BITS-1:0]                    key_install_owner,
  output logic [KEY_SLOT_BITS-1:0]                  key_install_slot,
  input  logic                                      key_install_done,

  // Key invalidation
  input  logic                                      inval_apply,
  input  logic                                      inval_all,
  input  logic [PAGE_BITS-1:0]                      inval_page,
  input  logic                                      window_active,
  input  logic                                      window_all,
  input  logic [PAGE_BITS-1:0]                      window_page,

  // Leaf install
  output logic                                      install_request,
  output logic [BUFFER_ID_BITS-1:0]                 install_buffer,
  output logic [PAGE_BITS-1:0]                      install_page,
  input  logic                                      install_done,
  input  logic                                      install_error,
  input  logic [BUFFER_ID_BITS-1:0]                 install_select,
  output logic [LINE_BITS-1:0]                      install_line,
  output logic [MISS_BUFFERS-1:0]                   pinned,
  output logic [MISS_BUFFERS-1:0][PAGE_BITS-1:0]    pinned_page
);

  localparam int SLOTS      = 16;
  localparam int SLOT_BITS  = 4;
  localparam int INDEX_BITS = (MISS_BUFFERS > 2) ? $clog2(MISS_BUFFERS) : 1;

  typedef enum logic [2:0] {
    KEY_HAVE  = 3'd0,
    KEY_SEND  = 3'd1,
    KEY_WAIT  = 3'd2,
    KEY_STALE = 3'd3,
    KEY_ERROR = 3'd4
  } key_state_t;

  typedef enum logic [2:0] {
    LEAF_CACHED  = 3'd0,
    LEAF_SEND    = 3'd1,
    LEAF_WAIT    = 3'd2,
    LEAF_HALF    = 3'd3,
    LEAF_READY   = 3'd4,
    LEAF_ERROR   = 3'd5
  } leaf_state_t;

  // --------------------------------------------------------------------------
  // Buffer state
  // --------------------------------------------------------------------------
  logic        [MISS_BUFFERS-1:0][PAGE_BITS-1:0]     page;
  key_state_t  [MISS_BUFFERS-1:0]                    key_state;
  logic        [MISS_BUFFERS-1:0]                    entry_key_valid;
  logic        [MISS_BUFFERS-1:0][TENANT_BITS-1:0]   entry_owner;
  logic        [MISS_BUFFERS-1:0][KEY_SLOT_BITS-1:0] entry_slot;
  logic        [MISS_BUFFERS-1:0]                    key_install;
  leaf_state_t [MISS_BUFFERS-1:0]                    leaf_state;
  logic        [MISS_BUFFERS-1:0][SLOT_BITS-1:0]     head;
  logic        [MISS_BUFFERS-1:0][SLOT_BITS-1:0]     tail;
  logic        [MISS_BUFFERS-1:0][SLOT_BITS:0]       count;

  logic        [MISS_BUFFERS-1:0]                    next_valid;
  key_state_t  [MISS_BUFFERS-1:0]                    next_key_state;
  logic        [MISS_BUFFERS-1:0]                    next_key_install;
  leaf_state_t [MISS_BUFFERS-1:0]                    next_leaf_state;

  // Request pool
  logic [SLOTS-1:0]                    slot_free;
  logic [SLOTS-1:0]                    slot_write;
  logic [SLOTS-1:0][LINE_IN_PAGE-1:0]  slot_line;
  logic [SLOTS-1:0][TENANT_BITS-1:0]   slot_tenant;
  logic [SLOTS-1:0][TAG_BITS-1:0]      slot_tag;
  logic [SLOTS-1:0][SLOT_BITS-1:0]     slot_next;
  logic [SLOT_BITS-1:0]                new_slot;

  // --------------------------------------------------------------------------
  // Compare and free resources
  // --------------------------------------------------------------------------
  for (genvar m = 0; m < MISS_BUFFERS; m++) begin : g_compare
    assign compare_match[m] = buffer_valid[m] && (page[m] == compare_page);
    assign pinned[m]        = buffer_valid[m] && (leaf_state[m] == LEAF_CACHED);
    assign pinned_page[m]   = page[m];
  end

  always_comb begin
    free_buffer  = '0;
    free_buffers = '0;
    for (int m = MISS_BUFFERS - 1; m >= 0; m--) begin
      if (!buffer_valid[m]) begin
        free_buffer  = BUFFER_ID_BITS'(m);
        free_buffers = free_buffers + 4'd1;
      end
    end
  end

  always_comb begin
    new_slot   = '0;
    free_slots = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        new_slot   = SLOT_BITS'(s);
        free_slots = free_slots + 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Replay selection
  // --------------------------------------------------------------------------
  logic [BUFFER_ID_BITS-1:0] key_install_buffer;
  logic [BUFFER_ID_BITS-1:0] replay_pick;
  logic [BUFFER_ID_BITS-1:0] send_buffer;
  logic [INDEX_BITS-1:0]     key_install_index;
  logic [INDEX_BITS-1:0]     key_index;
  logic [INDEX_BITS-1:0]     install_index;
  logic [INDEX_BITS-1:0]     select_index;
  logic [INDEX_BITS-1:0]     pick_index;
  logic [INDEX_BITS-1:0]     send_index;
  logic [INDEX_BITS-1:0]     append_index;

  assign key_install_index = INDEX_BITS'(key_install_buffer);
  assign key_index         = INDEX_BITS'(key_buffer);
  assign install_index     = INDEX_BITS'(install_buffer);
  assign select_index      = INDEX_BITS'(install_select);
  assign pick_index        = INDEX_BITS'(replay_pick);
  assign send_index        = INDEX_BITS'(send_buffer);
  assign append_index      = INDEX_BITS'(append_buffer);

  logic [MISS_BUFFERS-1:0]   eligible;
  logic                      replay_load;
  logic                      replay_any;
  logic [SLOT_BITS-1:0]      pop_slot;

  for (genvar m = 0; m < MISS_BUFFERS; m++) begin : g_eligible
    logic key_ready;
    logic leaf_ready;

    // A buffer whose key read failed still waits for its leaf install, since
    // the engine may already hold it
    assign key_ready  = ((key_state[m] == KEY_HAVE) && !key_install[m]) || (key_state[m] == KEY_ERROR);
    assign leaf_ready = (leaf_state[m] == LEAF_CACHED) || (leaf_state[m] == LEAF_ERROR);
    assign eligible[m] = buffer_valid[m] && (count[m] != '0) && key_ready && leaf_ready && !replay_hold;
  end

  always_comb begin
    replay_pick = '0;
    replay_any  = 1'b0;
    for (int m = MISS_BUFFERS - 1; m >= 0; m--) begin
      if (eligible[m]) begin
        replay_pick = BUFFER_ID_BITS'(m);
        replay_any  = 1'b1;
      end
    end
  end

  assign replay_load = replay_any && (!replay_valid || replay_take);
  assign pop_slot    = head[pick_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end
    else if (replay_load) begin
      replay_valid <= 1'b1;
    end
    else if (replay_take) begin
      replay_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_load) begin
      replay_buffer <= replay_pick;
      replay_page   <= page[pick_index];
      replay_write  <= slot_write[pop_slot];
      replay_line   <= slot_line[pop_slot];
      replay_tenant <= slot_tenant[pop_slot];
      replay_tag    <= slot_tag[pop_slot];
    end
  end

  // --------------------------------------------------------------------------
  // Miss port
  // --------------------------------------------------------------------------
  logic [1:0]                miss_credits;
  logic                      send_now;
  logic                      send_key;

  always_comb begin
    send_now    = 1'b0;
    send_key    = 1'b0;
    send_buffer = '0;
    for (int m = MISS_BUFFERS - 1; m >= 0; m--) begin
      if (buffer_valid[m] && (leaf_state[m] == LEAF_SEND)
          && !(evict_hold && (page[m] == evict_page))) begin
        send_now    = 1'b1;
        send_key    = 1'b0;
        send_buffer = BUFFER_ID_BITS'(m);
      end
    end
    for (int m = MISS_BUFFERS - 1; m >= 0; m--) begin
      if (buffer_valid[m] && (key_state[m] == KEY_SEND)) begin
        send_now    = 1'b1;
        send_key    = 1'b1;
        send_buffer = BUFFER_ID_BITS'(m);
      end
    end
    send_now = send_now && (miss_credits != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid   <= 1'b0;
      miss_key     <= 1'b0;
      miss_page    <= '0;
      miss_buffer  <= '0;
      miss_credits <= 2'(BANK_MISS_CREDITS);
    end
    else begin
      miss_valid   <= send_now;
      miss_credits <= miss_credits + 2'(miss_credit) - 2'(send_now);
      if (send_now) begin
        miss_key    <= send_key;
        miss_page   <= page[send_index];
        miss_buffer <= send_buffer;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Key install and leaf install offers
  // --------------------------------------------------------------------------
  always_comb begin
    key_install_valid  = 1'b0;
    key_install_buffer = '0;
    install_request    = 1'b0;
    install_buffer     = '0;
    for (int m = MISS_BUFFERS - 1; m >= 0; m--) begin
      if (buffer_valid[m] && key_install[m] && (key_state[m] == KEY_HAVE)) begin
        key_install_valid  = 1'b1;
        key_install_buffer = BUFFER_ID_BITS'(m);
      end
      if (buffer_valid[m] && (leaf_state[m] == LEAF_READY)) begin
        install_request = 1'b1;
        install_buffer  = BUFFER_ID_BITS'(m);
      end
    end
  end

  assign key_install_page      = page[key_install_index];
  assign key_install_key_valid = entry_key_valid[key_install_index];
  assign key_install_owner     = entry_owner[key_install_index];
  assign key_install_slot      = entry_slot[key_install_index];
  assign install_page          = page[install_index];

  // Key copy for replays
  assign key_known = (key_state[key_index] == KEY_HAVE);
  assign key_valid = entry_key_valid[key_index];
  assign key_owner = entry_owner[key_index];
  assign key_slot  = entry_slot[key_index];
  assign key_error = (key_state[key_index] == KEY_ERROR) || (leaf_state[key_index] == LEAF_ERROR);

  // --------------------------------------------------------------------------
  // Buffer state update
  // --------------------------------------------------------------------------
  logic [MISS_BUFFERS-1:0] append_here;
  logic [MISS_BUFFERS-1:0] allocate_here;
  logic [MISS_BUFFERS-1:0] pop_here;
  logic [MISS_BUFFERS-1:0] free_now;
  logic [MISS_BUFFERS-1:0] key_reading;
  logic                    window_match;
  logic                    key_fill_data_valid;

  assign window_match = window_active && (window_all || (window_page == append_page));

  // A buffer with a key table read sent or still to send is kept, even with
  // no request left, so that the read's fill cannot reach the next page
  for (genvar m = 0; m < MISS_BUFFERS; m++) begin : g_events
    assign append_here[m]   = append_valid && (append_buffer == BUFFER_ID_BITS'(m));
    assign allocate_here[m] = append_here[m] && append_new;
    assign pop_here[m]      = replay_load && (replay_pick == BUFFER_ID_BITS'(m));
    assign key_reading[m]   = (key_state[m] == KEY_SEND) || (key_state[m] == KEY_WAIT) || (key_state[m] == KEY_STALE);
    assign free_now[m]      = buffer_valid[m] && (count[m] == '0) && !append_here[m] && !key_reading[m]
                           && !replay_in_pipe[m] && !(replay_valid && (replay_buffer == BUFFER_ID_BITS'(m)));
  end

  always_comb begin
    for (int m = 0; m < MISS_BUFFERS; m++) begin
      next_valid[m]       = buffer_valid[m] && !free_now[m];
      next_key_state[m]   = key_state[m];
      next_key_install[m] = key_install[m];
      next_leaf_state[m]  = leaf_state[m];

      if (allocate_here[m]) begin
        next_valid[m]       = 1'b1;
        next_key_state[m]   = (append_key_have && !window_match) ? KEY_HAVE : KEY_SEND;
        next_key_install[m] = 1'b0;
        next_leaf_state[m]  = append_leaf_cached ? LEAF_CACHED : LEAF_SEND;
      end

      if (send_now && (send_buffer == BUFFER_ID_BITS'(m))) begin
        if (send_key) begin
          next_key_state[m] = KEY_WAIT;
        end
        else begin
          next_leaf_state[m] = LEAF_WAIT;
        end
      end

      if (fill_valid && (fill_buffer == BUFFER_ID_BITS'(m))) begin
        if (fill_key) begin
          if (key_state[m] == KEY_STALE) begin
            next_key_state[m] = KEY_SEND;
          end
          else if (fill_error) begin
            next_key_state[m] = KEY_ERROR;
          end
          else begin
            next_key_state[m]   = KEY_HAVE;
            next_key_install[m] = 1'b1;
          end
        end
        else if (fill_error) begin
          next_leaf_state[m] = LEAF_ERROR;
        end
        else begin
          next_leaf_state[m] = fill_beat ? LEAF_READY : LEAF_HALF;
        end
      end

      if (install_done && (install_select == BUFFER_ID_BITS'(m))) begin
        next_leaf_state[m] = LEAF_CACHED;
      end

      if (install_error && (install_select == BUFFER_ID_BITS'(m))) begin
        next_leaf_state[m] = LEAF_ERROR;
      end

      if (key_install_done && (key_install_buffer == BUFFER_ID_BITS'(m))) begin
        next_key_install[m] = 1'b0;
      end

      // Entries read before an invalidation are dropped and read again
      if (inval_apply && (inval_all || (inval_page == page[m]))) begin
        if (next_key_state[m] == KEY_HAVE) begin
          next_key_state[m]   = KEY_SEND;
          next_key_install[m] = 1'b0;
        end
        else if (next_key_state[m] == KEY_WAIT) begin
          next_key_state[m] = KEY_STALE;
        end
      end
    end
  end

  assign key_fill_data_valid = fill_valid && fill_key && !fill_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      key_state    <= {MISS_BUFFERS{KEY_HAVE}};
      key_install  <= '0;
      leaf_state   <= {MISS_BUFFERS{LEAF_CACHED}};
    end
    else begin
      buffer_valid <= next_valid;
      key_state    <= next_key_state;
      key_install  <= next_key_install;
      leaf_state   <= next_leaf_state;
    end
  end

  // Page and key entry
  always_ff @(posedge clk) begin
    for (int m = 0; m < MISS_BUFFERS; m++) begin
      if (allocate_here[m]) begin
        page[m]            <= append_page;
        entry_key_valid[m] <= append_key_valid;
        entry_owner[m]     <= append_owner;
        entry_slot[m]      <= append_slot;
      end
      else if (key_fill_data_valid && (fill_buffer == BUFFER_ID_BITS'(m)) && (key_state[m] == KEY_WAIT)) begin
        entry_key_valid[m] <= fill_data[KEY_VALID_BIT];
        entry_owner[m]     <= fill_data[KEY_OWNER_LSB +: TENANT_BITS];
        entry_slot[m]      <= fill_data[KEY_SLOT_LSB +: KEY_SLOT_BITS];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request lists
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head  <= '0;
      tail  <= '0;
    end
    else begin
      for (int m = 0; m < MISS_BUFFERS; m++) begin
        count[m] <= count[m] + (SLOT_BITS+1)'(append_here[m]) - (SLOT_BITS+1)'(pop_here[m]);
        if (append_here[m]) begin
          tail[m] <= new_slot;
        end
        if (pop_here[m]) begin
          head[m] <= (count[m] == (SLOT_BITS+1)'(1)) ? new_slot : slot_next[head[m]];
        end
        else if (append_here[m] && (count[m] == '0)) begin
          head[m] <= new_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
    end
    else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (append_valid && (new_slot == SLOT_BITS'(s))) begin
          slot_free[s] <= 1'b0;
        end
        else if (replay_load && (pop_slot == SLOT_BITS'(s))) begin
          slot_free[s] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid) begin
      slot_write[new_slot]  <= append_write;
      slot_line[new_slot]   <= append_line;
      slot_tenant[new_slot] <= append_tenant;
      slot_tag[new_slot]    <= append_tag;
      if (count[append_index] != '0) begin
        slot_next[tail[append_index]] <= new_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Leaf lines
  // --------------------------------------------------------------------------
  logic [MISS_BUFFERS-1:0][1:0][BEAT_BITS-1:0] line;

  for (genvar m = 0; m < MISS_BUFFERS; m++) begin : g_line
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic                 load;
      logic                 gated_clk;
      logic [BEAT_BITS-1:0] half_line;

      assign load = fill_valid && !fill_key && !fill_error && (fill_beat == half[0])
                 && (fill_buffer == BUFFER_ID_BITS'(m));

      mtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (load || !rst_n),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        half_line <= fill_data;
      end

      assign line[m][half] = half_line;
    end
  end

  assign install_line = line[select_index];

  logic unused_buffer_bits;
  assign unused_buffer_bits = ^{key_buffer, install_select, append_buffer};

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // A key fill finds its own read outstanding, and an install ends on a
  // buffer whose leaf is still waiting for it
  logic [INDEX_BITS-1:0] fill_index;

  assign fill_index = INDEX_BITS'(fill_buffer);

  always_ff @(posedge clk) begin
    if (rst_n && fill_valid && fill_key) begin
      assert (buffer_valid[fill_index]
              && ((key_state[fill_index] == KEY_WAIT) || (key_state[fill_index] == KEY_STALE)));
    end
    if (rst_n && (install_done || install_error)) begin
      assert (buffer_valid[select_index] && (leaf_state[select_index] == LEAF_READY));
    end
  end

endmodule
