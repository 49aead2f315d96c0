// ============================================================================
// mtu_walker.sv
// Sixteen leaf walks and the write-back walk
// ============================================================================

module mtu_walker
  import mtu_pkg::*;
  import mtu_tree_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_mode,

  // New leaf misses
  input  logic                          leaf_valid,
  input  logic [PAGE_BITS-1:0]          leaf_page,
  input  logic [BUFFER_ID_BITS-1:0]     leaf_buffer,
  output logic                          leaf_take,
  input  logic [WB_BUFFERS-1:0]         buffer_hit,
  input  logic [WB_BUFFERS-1:0]         buffer_free,

  // Write-back walk
  input  logic                          wb_start,
  input  logic [KIND_BITS-1:0]          wb_target,
  input  logic                          wb_zero,
  input  logic [PAGE_BITS-1:0]          wb_page,
  output logic                          wb_done,
  output logic                          wb_error,
  output logic [SET_BITS-1:0]           wb_set,
  output logic                          wb_way,
  output logic [KIND_BITS-1:0]          wb_zero_kind,

  // Node cache lookups
  output logic                          lookup_valid,
  input  logic                          lookup_ready,
  output logic [WALK_ID_BITS-1:0]       lookup_walk,
  output lookup_mode_t                  lookup_mode,
  output logic [KIND_BITS-1:0]          lookup_kind,
  output logic [SET_BITS+NODE_TAG_BITS-1:0] lookup_index,
  input  logic                          result_valid,
  input  logic [WALK_ID_BITS-1:0]       result_walk,
  input  result_t                       result_code,
  input  logic                          result_way,
  input  logic [SET_BITS-1:0]           result_set,

  // Root counters
  output logic [3:0]                    root_index,
  input  logic [NODE_CTR_BITS-1:0]      root_value,
  input  logic                          root_locked,

  // Metadata reads and responses
  output logic                          read_request,
  output logic [MDP_ADDR_BITS-1:0]      read_address,
  output logic [MDP_ID_BITS-1:0]        read_id,
  input  logic                          read_grant,
  input  logic                          response_valid,
  input  logic [MDP_ID_BITS-1:0]        response_id,
  input  logic                          response_error,
  output logic                          land_valid,
  output logic [SET_BITS-1:0]           land_set,
  output logic                          land_way,

  // Node cache data operations
  output logic                          op_valid,
  output walk_op_t                      op_type,
  output logic [SET_BITS-1:0]           op_set,
  output logic                          op_way,
  output logic                          op_half,
  input  logic                          op_grant,
  input  logic                          read_walk_op,
  input  walk_op_t                      read_walk_type,
  input  logic [LINE_BITS-1:0]          read_line,

  // Fill of the operation in the read stage
  output logic                          fill_op,
  output logic                          fill_error,
  output logic                          fill_half,
  output logic [PAGE_BITS-1:0]          fill_page,
  output logic [BUFFER_ID_BITS-1:0]     fill_buffer,
  input  logic                          fill_sent,

  // Verify requests and responses
  input  logic                          vfy_free,
  output logic                          vfy_load,
  output logic [VFY_ID_BITS-1:0]        vfy_load_id,
  output logic [VFY_LEVEL_BITS-1:0]     vfy_load_level,
  output logic [VFY_ADDR_BITS-1:0]      vfy_load_address,
  output logic [MAC_BITS-1:0]           vfy_load_mac,
  output logic [NODE_CTR_BITS-1:0]      vfy_load_parent,
  input  logic                          vfy_response_valid,
  input  logic [VFY_ID_BITS-1:0]        vfy_response_id,
  input  logic                          vfy_response_pass,
  output logic                          verify_valid,
  output logic [SET_BITS-1:0]           verify_set,
  output logic                          verify_way,
  output logic                          verify_keep,

  input  logic                          cache_event,
  input  logic                          root_unlocked,
  input  logic                          bumped,
  input  logic [KIND_BITS-1:0]          bumped_kind,
  output logic                          walk_started,
  output logic                          idle
);

  // ------------------------------------------------------------------------
  // Walk slots
  // ------------------------------------------------------------------------
  logic [WALK_SLOTS-1:0]                        walk_active;
  logic [PAGE_BITS-1:0]                         walk_page [WALK_SLOTS];
  logic [BUFFER_ID_BITS-1:0]                    walk_buffer [WALK_SLOTS];
  logic [KIND_BITS-1:0]                         walk_kind [WALK_SLOTS];
  logic [SET_BITS-1:0]                          walk_set [WALK_SLOTS];
  logic [WALK_SLOTS-1:0]                        walk_way;
  logic [WALK_SLOTS-1:0]                        walk_half;
  logic [LEVEL_BITS-1:0]                        walk_progress [WALK_SLOTS];
  logic [NODE_CTR_BITS-1:0]                     walk_counter [WALK_SLOTS];
  logic [MAC_BITS-1:0]                          walk_mac [WALK_SLOTS];
  logic [WALK_SLOTS-1:0]                        walk_lookup_request;
  lookup_mode_t                                 walk_lookup_mode [WALK_SLOTS];
  logic [WALK_SLOTS-1:0]                        walk_read_request;
  logic [WALK_SLOTS-1:0]                        walk_op_request;
  walk_op_t                                     walk_op_type [WALK_SLOTS];
  logic [WALK_SLOTS-1:0]                        walk_done;
  logic [WALK_SLOTS-1:0]                        walk_done_error;
  logic [KIND_BITS-1:0]                         walk_zero_kind [WALK_SLOTS];

  logic [WALK_SLOTS-1:0]                        start;
  logic [WALK_SLOTS-1:0]                        lookup_grant;
  logic [WALK_SLOTS-1:0]                        read_grant_walk;
  logic [WALK_SLOTS-1:0]                        op_grant_walk;
  logic [WALK_SLOTS-1:0]                        result_for;
  logic [WALK_SLOTS-1:0]                        response_for;
  logic [WALK_SLOTS-1:0]                        op_done_for;
  logic [WALK_SLOTS-1:0]                        verify_for;
  logic [WALK_SLOTS-1:0]                        follow_active;

  logic                                         follow;
  logic [3:0]                                   follow_walk;
  logic [LEVEL_BITS-1:0]                        follow_level;
  logic                                         progress_valid_a;
  logic [3:0]                                   progress_walk_a;
  logic [LEVEL_BITS-1:0]                        progress_level_a;
  logic                                         progress_valid_b;
  logic [3:0]                                   progress_walk_b;
  logic [LEVEL_BITS-1:0]                        progress_level_b;
  logic                                         tick;
  logic                                         bump_valid;
  logic [KIND_BITS-1:0]                         bump_kind;
  logic                                         wake;
  logic [NODE_CTR_BITS-1:0]                     read_counter;
  logic [MAC_BITS-1:0]                          read_mac;
  logic [WALK_ID_BITS-1:0]                      d1_walk;

  logic [3:0]                                   walk_follow_target [WALK_SLOTS];

  for (genvar w = 0; w < WALK_SLOTS; w++) begin : g_walk

    mtu_walk #(
      .WRITEBACK (w == WRITEBACK_WALK)
    ) u_walk (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_mode          (scan_mode),
      .start              (start[w]),
      .start_page         ((w == WRITEBACK_WALK) ? wb_page : leaf_page),
      .start_buffer       (leaf_buffer),
      .start_follow       (follow && (w != WRITEBACK_WALK)),
      .start_follow_walk  (follow_walk),
      .start_follow_level (follow_level),
      .start_buffer_wait  ((w == WRITEBACK_WALK) ? '0 : buffer_hit),
      .start_target       (wb_target),
      .start_zero         (wb_zero && (w == WRITEBACK_WALK)),
      .progress_valid_a   (progress_valid_a),
      .progress_walk_a    (progress_walk_a),
      .progress_level_a   (progress_level_a),
      .progress_valid_b   (progress_valid_b),
      .progress_walk_b    (progress_walk_b),
      .progress_level_b   (progress_level_b),
      .follow_walk_active (follow_active[w]),
      .buffer_free        (buffer_free),
      .cache_event        (wake),
      .tick               (tick),
      .bump_valid         (bump_valid),
      .bump_kind          (bump_kind),
      .lookup_request     (walk_lookup_request[w]),
      .lookup_mode        (walk_lookup_mode[w]),
      .lookup_grant       (lookup_grant[w]),
      .result_valid       (result_for[w]),
      .result_code        (result_code),
      .result_way         (result_way),
      .result_set         (result_set),
      .root_locked        (root_locked),
      .root_value         (root_value),
      .read_request       (walk_read_request[w]),
      .read_grant         (read_grant_walk[w]),
      .response_valid     (response_for[w]),
      .response_error     (response_error),
      .op_request         (walk_op_request[w]),
      .op_type            (walk_op_type[w]),
      .op_grant           (op_grant_walk[w]),
      .op_done            (op_done_for[w]),
      .fill_sent          (fill_sent),
      .read_counter       (read_counter),
      .read_mac           (read_mac),
      .verify_valid       (verify_for[w]),
      .verify_pass        (vfy_response_pass),
      .active             (walk_active[w]),
      .page               (walk_page[w]),
      .buffer             (walk_buffer[w]),
      .kind               (walk_kind[w]),
      .line_set           (walk_set[w]),
      .line_way           (walk_way[w]),
      .half               (walk_half[w]),
      .progress_level     (walk_progress[w]),
      .follow_target      (walk_follow_target[w]),
      .counter            (walk_counter[w]),
      .mac                (walk_mac[w]),
      .done               (walk_done[w]),
      .done_error         (walk_done_error[w]),
      .zero_kind          (walk_zero_kind[w])
    );

    assign result_for[w]   = result_valid && (result_walk == WALK_ID_BITS'(w));
    assign response_for[w] = response_valid && (response_id == MDP_ID_BITS'(w));
    assign op_done_for[w]  = read_walk_op && (d1_walk == WALK_ID_BITS'(w));
    assign verify_for[w]   = vfy_response_valid && (vfy_response_id == VFY_ID_BITS'(w));
  end

  // The write-back walk follows nobody
  logic [LEAF_WALKS-1:0] leaf_active;

  assign leaf_active = walk_active[LEAF_WALKS-1:0];

  always_comb begin
    follow_active = '0;
    for (int w = 0; w < LEAF_WALKS; w++) begin
      follow_active[w] = leaf_active[walk_follow_target[w]];
    end
  end

  assign wb_done  = walk_done[WRITEBACK_WALK];
  assign wb_error = walk_done_error[WRITEBACK_WALK];
  assign wb_set   = walk_set[WRITEBACK_WALK];
  assign wb_way   = walk_way[WRITEBACK_WALK];
  assign wb_zero_kind = walk_zero_kind[WRITEBACK_WALK];

  // ------------------------------------------------------------------------
  // New leaf walks
  // ------------------------------------------------------------------------
  logic [LEAF_WALKS-1:0] leaf_free;
  logic [LEAF_WALKS-1:0] leaf_pick;

  assign leaf_free = ~walk_active[LEAF_WALKS-1:0];
  assign leaf_pick = leaf_free & (~leaf_free + 1'b1);
  assign leaf_take = leaf_valid && (|leaf_free);

  logic [LEAF_WALKS-1:0][PAGE_BITS-1:3]  walk_leaf_upper;
  logic [LEAF_WALKS-1:0][LEVEL_BITS-1:0] walk_leaf_progress;

  for (genvar w = 0; w < LEAF_WALKS; w++) begin : g_leaf_upper
    assign walk_leaf_upper[w]    = walk_page[w][PAGE_BITS-1:3];
    assign walk_leaf_progress[w] = walk_progress[w];
  end

  mtu_ancestor_match u_match (
    .leaf          (leaf_page[PAGE_BITS-1:3]),
    .walk_active   (walk_active[LEAF_WALKS-1:0]),
    .walk_leaf     (walk_leaf_upper),
    .walk_progress (walk_leaf_progress),
    .follow        (follow),
    .follow_walk   (follow_walk),
    .follow_level  (follow_level)
  );

  assign start[LEAF_WALKS-1:0]   = leaf_take ? leaf_pick : '0;
  assign start[WRITEBACK_WALK]   = wb_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_started <= 1'b0;
    end
    else begin
      walk_started <= leaf_take;
    end
  end

  // ------------------------------------------------------------------------
  // Progress of walks for followers, and wake-up of waiting walks
  // ------------------------------------------------------------------------
  logic [4:0] tick_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress_valid_a <= 1'b0;
      progress_walk_a  <= '0;
      progress_valid_b <= 1'b0;
      progress_walk_b  <= '0;
      tick_count       <= '0;
      bump_valid       <= 1'b0;
      bump_kind        <= '0;
    end
    else begin
      progress_valid_a <= result_valid && (result_walk < WALK_ID_BITS'(LEAF_WALKS));
      progress_walk_a  <= result_walk[3:0];
      progress_valid_b <= vfy_response_valid && (vfy_response_id < VFY_ID_BITS'(LEAF_WALKS));
      progress_walk_b  <= vfy_response_id[3:0];
      tick_count       <= tick_count + 1'b1;
      bump_valid       <= bumped;
      bump_kind        <= bumped_kind;
    end
  end

  assign progress_level_a = walk_leaf_progress[progress_walk_a];
  assign progress_level_b = walk_leaf_progress[progress_walk_b];

  // A periodic retry covers a wake-up that fell between a lookup and its result
  assign tick = (tick_count == '0);
  assign wake = cache_event || root_unlocked;

  // ------------------------------------------------------------------------
  // Lookup choice: the write-back walk first
  // ------------------------------------------------------------------------
  logic [LEAF_WALKS-1:0]  lookup_pick;
  logic [3:0]             lookup_pick_index;
  logic                   lookup_pick_valid;
  logic                   lookup_writeback;
  logic [PAGE_BITS-1:0]   lookup_page;

  assign lookup_writeback = walk_lookup_request[WRITEBACK_WALK];

  mtu_tree_arbiter #(.REQUESTS(LEAF_WALKS)) u_lookup_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (walk_lookup_request[LEAF_WALKS-1:0]),
    .advance     (lookup_ready && !lookup_writeback),
    .grant       (lookup_pick),
    .grant_index (lookup_pick_index),
    .grant_valid (lookup_pick_valid)
  );

  assign lookup_valid = lookup_writeback || lookup_pick_valid;
  assign lookup_walk  = lookup_writeback ? WALK_ID_BITS'(WRITEBACK_WALK) : WALK_ID_BITS'(lookup_pick_index);
  assign lookup_mode  = walk_lookup_mode[lookup_walk];
  assign lookup_kind  = walk_kind[lookup_walk];
  assign lookup_page  = walk_page[lookup_walk];
  assign lookup_index = line_key(lookup_kind, lookup_page);

  always_comb begin
    lookup_grant = '0;
    if (lookup_ready) begin
      if (lookup_writeback) begin
        lookup_grant[WRITEBACK_WALK] = 1'b1;
      end
      else begin
        lookup_grant[LEAF_WALKS-1:0] = lookup_pick;
      end
    end
  end

  assign root_index = walk_page[result_walk][PAGE_BITS-1 -: 4];

  // ------------------------------------------------------------------------
  // Metadata reads: the write-back walk first
  // ------------------------------------------------------------------------
  logic [LEAF_WALKS-1:0]  read_pick;
  logic [3:0]             read_pick_index;
  logic                   read_pick_valid;
  logic                   read_writeback;
  logic [WALK_ID_BITS-1:0] read_walk;

  assign read_writeback = walk_read_request[WRITEBACK_WALK];

  mtu_tree_arbiter #(.REQUESTS(LEAF_WALKS)) u_read_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (walk_read_request[LEAF_WALKS-1:0]),
    .advance     (read_grant && !read_writeback),
    .grant       (read_pick),
    .grant_index (read_pick_index),
    .grant_valid (read_pick_valid)
  );

  assign read_request = read_writeback || read_pick_valid;
  assign read_walk    = read_writeback ? WALK_ID_BITS'(WRITEBACK_WALK) : WALK_ID_BITS'(read_pick_index);
  assign read_id      = MDP_ID_BITS'(read_walk);
  logic [KIND_BITS-1:0]    read_kind;

  assign read_kind    = walk_kind[read_walk];
  assign read_address = {read_kind, line_index(read_kind, walk_page[read_walk])};

  always_comb begin
    read_grant_walk = '0;
    if (read_grant) begin
      if (read_writeback) begin
        read_grant_walk[WRITEBACK_WALK] = 1'b1;
      end
      else begin
        read_grant_walk[LEAF_WALKS-1:0] = read_pick;
      end
    end
  end

  // Landing of a walk's line
  logic [WALK_ID_BITS-1:0] response_walk;

  assign response_walk = response_id[WALK_ID_BITS-1:0];
  assign land_valid    = response_valid && (response_id < MDP_ID_BITS'(WALK_SLOTS));
  assign land_set      = walk_set[response_walk];
  assign land_way      = walk_way[response_walk];

  // ------------------------------------------------------------------------
  // Data operations: the write-back walk first
  // ------------------------------------------------------------------------
  logic                    fill_open;
  logic [WALK_ID_BITS-1:0] fill_owner;
  logic                    fill_busy;
  logic [WALK_ID_BITS-1:0] fill_owner_next;
  logic [WALK_SLOTS-1:0]   op_allowed;
  logic [LEAF_WALKS-1:0]   op_pick;
  logic [3:0]              op_pick_index;
  logic                    op_pick_valid;
  logic                    op_writeback;
  logic [WALK_ID_BITS-1:0] op_walk;

  // Verify reads need a free verify register; the two beats of a fill to a
  // bank are never split by another fill
  for (genvar w = 0; w < WALK_SLOTS; w++) begin : g_allow
    logic is_fill;

    assign is_fill       = (walk_op_type[w] == WALK_OP_FILL) || (walk_op_type[w] == WALK_OP_ZERO_FILL)
                        || (walk_op_type[w] == WALK_OP_ERROR_FILL);
    assign op_allowed[w] = walk_op_request[w]
                        && ((walk_op_type[w] != WALK_OP_VERIFY) || vfy_free)
                        && (!is_fill || !fill_busy || (fill_owner_next == WALK_ID_BITS'(w)));
  end

  assign op_writeback = op_allowed[WRITEBACK_WALK];

  mtu_tree_arbiter #(.REQUESTS(LEAF_WALKS)) u_op_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (op_allowed[LEAF_WALKS-1:0]),
    .advance     (op_grant && !op_writeback),
    .grant       (op_pick),
    .grant_index (op_pick_index),
    .grant_valid (op_pick_valid)
  );

  assign op_valid = op_writeback || op_pick_valid;
  assign op_walk  = op_writeback ? WALK_ID_BITS'(WRITEBACK_WALK) : WALK_ID_BITS'(op_pick_index);
  assign op_type  = walk_op_type[op_walk];
  assign op_set   = walk_set[op_walk];
  assign op_way   = walk_way[op_walk];
  assign op_half  = walk_half[op_walk];

  always_comb begin
    op_grant_walk = '0;
    if (op_grant) begin
      if (op_writeback) begin
        op_grant_walk[WRITEBACK_WALK] = 1'b1;
      end
      else begin
        op_grant_walk[LEAF_WALKS-1:0] = op_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_walk <= '0;
    end
    else if (op_grant) begin
      d1_walk <= op_walk;
    end
  end

  // ------------------------------------------------------------------------
  // Read stage: counter and MAC of the line just read
  // ------------------------------------------------------------------------
  logic [WALK_ID_BITS-1:0] extract_walk;
  logic [KIND_BITS-1:0]    extract_kind;
  logic [2:0]              extract_slot;

  logic [KIND_BITS-1:0]    d1_kind;
  logic [PAGE_BITS-1:0]    d1_page;
  logic [23:0]             extract_page;

  assign d1_kind      = walk_kind[d1_walk];
  assign d1_page      = walk_page[d1_walk];
  assign extract_walk = (result_valid && (result_code == RESULT_HIT)) ? result_walk : d1_walk;
  assign extract_kind = walk_kind[extract_walk];
  assign extract_page = walk_page[extract_walk][23:0];
  assign extract_slot = line_slot(extract_kind, extract_page);
  assign read_counter = line_counter(read_line, extract_slot);
  assign read_mac     = line_mac(read_line, extract_slot);

  // Verify request of the line just read
  assign vfy_load         = read_walk_op && (read_walk_type == WALK_OP_VERIFY);
  assign vfy_load_id      = VFY_ID_BITS'(d1_walk);
  assign vfy_load_level   = kind_level(d1_kind);
  assign vfy_load_address = line_index(d1_kind, d1_page);
  assign vfy_load_parent  = walk_counter[d1_walk];
  assign vfy_load_mac     = (d1_kind == KIND_LEAF) ? walk_mac[d1_walk] : read_line[NODE_MAC_LSB +: MAC_BITS];

  // Fill of the line just read, or a zero or error beat
  assign fill_op     = read_walk_op && ((read_walk_type == WALK_OP_FILL) || (read_walk_type == WALK_OP_ZERO_FILL)
                                     || (read_walk_type == WALK_OP_ERROR_FILL));
  assign fill_error  = (read_walk_type == WALK_OP_ERROR_FILL);
  assign fill_half   = walk_half[d1_walk];
  assign fill_page   = d1_page;
  assign fill_buffer = walk_buffer[d1_walk];

  // A fill in the read stage holds the port for its walk until it is known
  // whether the beat went out
  assign fill_busy       = fill_open || fill_op;
  assign fill_owner_next = fill_op ? d1_walk : fill_owner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_open  <= 1'b0;
      fill_owner <= '0;
    end
    else if (fill_op && fill_sent && !fill_error) begin
      fill_open  <= !fill_half;
      fill_owner <= d1_walk;
    end
  end

  // Verify outcome of a walk's pending line
  logic [WALK_ID_BITS-1:0] verify_walk;

  assign verify_walk  = vfy_response_id;
  assign verify_valid = vfy_response_valid && (vfy_response_id < VFY_ID_BITS'(WALK_SLOTS));
  assign verify_set   = walk_set[verify_walk];
  assign verify_way   = walk_way[verify_walk];
  assign verify_keep  = (walk_kind[verify_walk] == KIND_LEAF);

  assign idle = (walk_active == '0);

endmodule
