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
  output logic [2:0]                    lookup_slot,
  input  logic                          result_valid,
  input  logic [WALK_ID_BITS-1:0]       result_walk,
  input  result_t                       result_code,
  input  logic                          result_way,
  input  logic [SET_BITS-1:0]           result_set,
  input  logic [2:0]                    result_slot,

  // Root counters, indexed by the result of a root lookup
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
  logic [3:0]                                   walk_follow_target [WALK_SLOTS];

  logic [WALK_SLOTS-1:0]                        start;
  logic [WALK_SLOTS-1:0]                        issue_grant;
  logic [WALK_SLOTS-1:0]                        follow_active;

  logic                                         start_follow;
  logic [3:0]                                   start_follow_walk;
  logic [LEVEL_BITS-1:0]                        start_follow_level;
  logic [WB_BUFFERS-1:0]                        start_buffer_wait;
  logic [PAGE_BITS-1:0]                         start_page;
  logic [BUFFER_ID_BITS-1:0]                    start_buffer;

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

  // Registered notices to the walks
  logic [WALK_SLOTS-1:0]                        notice_result;
  result_t                                      notice_code;
  logic                                         notice_way;
  logic [SET_BITS-1:0]                          notice_set;
  logic [NODE_CTR_BITS-1:0]                     notice_value;
  logic                                         notice_zero;
  logic [MAC_BITS-1:0]                          notice_mac;
  logic                                         notice_root_locked;
  logic [WALK_SLOTS-1:0]                        notice_done;
  logic                                         notice_sent;
  logic [WALK_SLOTS-1:0]                        notice_verify;
  logic                                         notice_pass;
  logic [WALK_SLOTS-1:0]                        notice_response;
  logic                                         notice_error;

  for (genvar w = 0; w < WALK_SLOTS; w++) begin : g_walk

    mtu_walk #(
      .WRITEBACK (w == WRITEBACK_WALK)
    ) u_walk (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_mode          (scan_mode),
      .start              (start[w]),
      .start_page         ((w == WRITEBACK_WALK) ? wb_page : start_page),
      .start_buffer       (start_buffer),
      .start_follow       (start_follow && (w != WRITEBACK_WALK)),
      .start_follow_walk  (start_follow_walk),
      .start_follow_level (start_follow_level),
      .start_buffer_wait  ((w == WRITEBACK_WALK) ? '0 : start_buffer_wait),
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
      .read_request       (walk_read_request[w]),
      .op_request         (walk_op_request[w]),
      .op_type            (walk_op_type[w]),
      .issue_grant        (issue_grant[w]),
      .result_valid       (notice_result[w]),
      .result_code        (notice_code),
      .result_way         (notice_way),
      .result_set         (notice_set),
      .root_locked        (notice_root_locked),
      .value              (notice_value),
      .value_zero         (notice_zero),
      .value_mac          (notice_mac),
      .response_valid     (notice_response[w]),
      .response_error     (notice_error),
      .op_done            (notice_done[w]),
      .fill_sent          (notice_sent),
      .verify_valid       (notice_verify[w]),
      .verify_pass        (notice_pass),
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

  assign wb_done      = walk_done[WRITEBACK_WALK];
  assign wb_error     = walk_done_error[WRITEBACK_WALK];
  assign wb_set       = walk_set[WRITEBACK_WALK];
  assign wb_way       = walk_way[WRITEBACK_WALK];
  assign wb_zero_kind = walk_zero_kind[WRITEBACK_WALK];

  // ------------------------------------------------------------------------
  // New leaf walks: ancestor match, choice of the walk to follow, start
  // ------------------------------------------------------------------------
  // A leaf is taken only while no other is in these two stages, so the match
  // never misses a walk that starts meanwhile.
  logic [LEAF_WALKS-1:0]                  leaf_free;
  logic [LEAF_WALKS-1:0]                  leaf_pick;
  logic                                   leaf_room;
  logic                                   matching;
  logic                                   pending;
  logic [LEAF_WALKS-1:0][8:1]             blocking;
  logic [LEAF_WALKS-1:0][8:1]             match_blocking;
  logic [WB_BUFFERS-1:0]                  match_wait;
  logic [PAGE_BITS-1:0]                   match_page;
  logic [BUFFER_ID_BITS-1:0]              match_buffer;
  logic                                   pending_follow;
  logic [3:0]                             pending_walk;
  logic [LEVEL_BITS-1:0]                  pending_level;
  logic [WB_BUFFERS-1:0]                  pending_wait;
  logic [LEAF_WALKS-1:0][PAGE_BITS-1:3]   walk_leaf_upper;
  logic [LEAF_WALKS-1:0][LEVEL_BITS-1:0]  walk_leaf_progress;

  assign leaf_free = ~leaf_active;
  assign leaf_pick = leaf_free & (~leaf_free + 1'b1);
  assign leaf_take = leaf_valid && !matching && !pending && leaf_room;

  // Free slots as of the last cycle, less the one that started then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_room <= 1'b0;
    end
    else begin
      leaf_room <= |(leaf_free & ~(pending ? leaf_pick : '0));
    end
  end

  for (genvar w = 0; w < LEAF_WALKS; w++) begin : g_leaf_upper
    assign walk_leaf_upper[w]    = walk_page[w][PAGE_BITS-1:3];
    assign walk_leaf_progress[w] = walk_progress[w];
  end

  mtu_ancestor_match u_match (
    .leaf          (leaf_page[PAGE_BITS-1:3]),
    .walk_active   (leaf_active),
    .walk_leaf     (walk_leaf_upper),
    .walk_progress (walk_leaf_progress),
    .blocking      (blocking)
  );

  // Deepest blocked level and the first walk blocking it
  logic [8:1]            level_blocked;
  logic [8:1]            first_level;
  logic                  choice_follow;
  logic [3:0]            choice_walk;
  logic [LEVEL_BITS-1:0] choice_level;

  always_comb begin
    level_blocked = '0;
    for (int k = 1; k <= 8; k++) begin
      for (int w = 0; w < LEAF_WALKS; w++) begin
        level_blocked[k] = level_blocked[k] || match_blocking[w][k];
      end
    end
  end

  assign first_level   = level_blocked & (~level_blocked + 1'b1);
  assign choice_follow = |level_blocked;

  always_comb begin
    choice_level = '0;
    for (int k = 1; k <= 8; k++) begin
      if (first_level[k]) begin
        choice_level = LEVEL_BITS'(k);
      end
    end
  end

  always_comb begin
    choice_walk = '0;
    for (int w = LEAF_WALKS - 1; w >= 0; w--) begin
      if (|(match_blocking[w] & first_level)) begin
        choice_walk = 4'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      matching       <= 1'b0;
      match_blocking <= '0;
      match_wait     <= '0;
      match_page     <= '0;
      match_buffer   <= '0;
      pending        <= 1'b0;
      pending_follow <= 1'b0;
      pending_walk   <= '0;
      pending_level  <= '0;
      pending_wait   <= '0;
      start_page     <= '0;
      start_buffer   <= '0;
      walk_started   <= 1'b0;
    end
    else begin
      matching     <= leaf_take;
      pending      <= matching;
      walk_started <= pending;
      if (leaf_take) begin
        match_blocking <= blocking;
        match_wait     <= buffer_hit & ~buffer_free;
        match_page     <= leaf_page;
        match_buffer   <= leaf_buffer;
      end
      if (matching) begin
        pending_follow <= choice_follow;
        pending_walk   <= choice_walk;
        pending_level  <= choice_level;
        pending_wait   <= match_wait & ~buffer_free;
        start_page     <= match_page;
        start_buffer   <= match_buffer;
      end
    end
  end

  // Releases seen in the start cycle itself
  logic pending_released;

  assign pending_released = !leaf_active[pending_walk]
                         || (progress_valid_a && (progress_walk_a == pending_walk) && (progress_level_a < pending_level))
                         || (progress_valid_b && (progress_walk_b == pending_walk) && (progress_level_b < pending_level));

  assign start_follow       = pending_follow && !pending_released;
  assign start_follow_walk  = pending_walk;
  assign start_follow_level = pending_level;
  assign start_buffer_wait  = pending_wait & ~buffer_free;

  assign start[LEAF_WALKS-1:0] = pending ? leaf_pick : '0;
  assign start[WRITEBACK_WALK] = wb_start;

  // ------------------------------------------------------------------------
  // Progress of walks for followers, and wake-up of waiting walks
  // ------------------------------------------------------------------------
  // A walk's new level is read in the cycle after it changed and reported
  // in the next, so that the pulses come from registers
  logic [4:0] tick_count;
  logic [3:0] result_index;
  logic [3:0] verify_index;
  logic       changed_valid_a;
  logic [3:0] changed_walk_a;
  logic       changed_valid_b;
  logic [3:0] changed_walk_b;

  always_comb begin
    result_index = '0;
    verify_index = '0;
    for (int w = 0; w < LEAF_WALKS; w++) begin
      if (notice_result[w]) begin
        result_index = 4'(w);
      end
      if (notice_verify[w]) begin
        verify_index = 4'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed_valid_a  <= 1'b0;
      changed_walk_a   <= '0;
      changed_valid_b  <= 1'b0;
      changed_walk_b   <= '0;
      progress_valid_a <= 1'b0;
      progress_walk_a  <= '0;
      progress_level_a <= '0;
      progress_valid_b <= 1'b0;
      progress_walk_b  <= '0;
      progress_level_b <= '0;
      tick_count       <= '0;
      bump_valid       <= 1'b0;
      bump_kind        <= '0;
    end
    else begin
      changed_valid_a  <= |notice_result[LEAF_WALKS-1:0];
      changed_walk_a   <= result_index;
      changed_valid_b  <= |notice_verify[LEAF_WALKS-1:0];
      changed_walk_b   <= verify_index;
      progress_valid_a <= changed_valid_a;
      progress_walk_a  <= changed_walk_a;
      progress_level_a <= walk_leaf_progress[changed_walk_a];
      progress_valid_b <= changed_valid_b;
      progress_walk_b  <= changed_walk_b;
      progress_level_b <= walk_leaf_progress[changed_walk_b];
      tick_count       <= tick_count + 1'b1;
      bump_valid       <= bumped;
      bump_kind        <= bumped_kind;
    end
  end


  // A periodic retry covers a wake-up that fell between a lookup and its result
  assign tick = (tick_count == '0);
  assign wake = cache_event || root_unlocked;

  // ------------------------------------------------------------------------
  // Issue: one walk a cycle moves a request into the lookup, read or
  // operation register, the write-back walk first
  // ------------------------------------------------------------------------
  logic                    lookup_held;
  logic                    read_held;
  logic                    op_held;
  logic                    fill_claimed;
  logic [WALK_ID_BITS-1:0] fill_claim_walk;
  logic [WALK_SLOTS-1:0]   issue_request;
  logic [WALK_SLOTS-1:0]   issue_lookup;
  logic [WALK_SLOTS-1:0]   issue_read;
  logic [WALK_SLOTS-1:0]   issue_op;
  logic [WALK_SLOTS-1:0]   walk_fill;

  // The two beats of a leaf fill are never split by another fill
  for (genvar w = 0; w < WALK_SLOTS; w++) begin : g_request
    assign walk_fill[w]     = (walk_op_type[w] == WALK_OP_FILL) || (walk_op_type[w] == WALK_OP_ZERO_FILL)
                           || (walk_op_type[w] == WALK_OP_ERROR_FILL);
    assign issue_lookup[w]  = walk_lookup_request[w] && !lookup_held && !chosen_lookup;
    assign issue_read[w]    = walk_read_request[w] && !read_held && !chosen_read;
    assign issue_op[w]      = walk_op_request[w] && !op_held && !chosen_op
                           && (!walk_fill[w] || !fill_claimed || (fill_claim_walk == WALK_ID_BITS'(w)));
    assign issue_request[w] = issue_lookup[w] || issue_read[w] || issue_op[w];
  end

  logic [LEAF_WALKS-1:0] issue_pick;
  logic                  issue_pick_valid;
  logic                  issue_writeback;
  logic [3:0]            issue_pick_index;

  assign issue_writeback = issue_request[WRITEBACK_WALK];

  mtu_tree_arbiter #(.REQUESTS(LEAF_WALKS)) u_issue_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (issue_request[LEAF_WALKS-1:0]),
    .advance     (issue_pick_valid && !issue_writeback),
    .grant       (issue_pick),
    .grant_index (issue_pick_index),
    .grant_valid (issue_pick_valid)
  );

  always_comb begin
    issue_grant = '0;
    if (issue_writeback) begin
      issue_grant[WRITEBACK_WALK] = 1'b1;
    end
    else begin
      issue_grant[LEAF_WALKS-1:0] = issue_pick;
    end
  end

  // The walk leaves its request state on the grant, and its fields stay
  // put while it waits, so they are read out from the registered grant
  logic [WALK_SLOTS-1:0] chosen;
  logic                  chosen_lookup;
  logic                  chosen_read;
  logic                  chosen_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen        <= '0;
      chosen_lookup <= 1'b0;
      chosen_read   <= 1'b0;
      chosen_op     <= 1'b0;
    end
    else begin
      chosen        <= issue_grant;
      chosen_lookup <= |(issue_grant & walk_lookup_request);
      chosen_read   <= |(issue_grant & walk_read_request);
      chosen_op     <= |(issue_grant & walk_op_request);
    end
  end

  logic                      issue_any;
  logic [WALK_ID_BITS-1:0]   issue_walk;
  logic [KIND_BITS-1:0]      issue_kind;
  logic [PAGE_BITS-1:0]      issue_page;
  logic [SET_BITS-1:0]       issue_set;
  logic                      issue_way;
  logic                      issue_half;
  logic [BUFFER_ID_BITS-1:0] issue_buffer;
  walk_op_t                  issue_op_type;
  lookup_mode_t              issue_mode;
  logic                      issue_is_lookup;
  logic                      issue_is_read;
  logic                      issue_is_op;

  assign issue_any       = |chosen;
  assign issue_is_lookup = chosen_lookup;
  assign issue_is_read   = chosen_read;
  assign issue_is_op     = chosen_op;

  always_comb begin
    issue_walk    = '0;
    issue_kind    = '0;
    issue_page    = '0;
    issue_set     = '0;
    issue_way     = 1'b0;
    issue_half    = 1'b0;
    issue_buffer  = '0;
    issue_op_type = walk_op_t'(3'd0);
    issue_mode    = lookup_mode_t'(3'd0);
    for (int w = 0; w < WALK_SLOTS; w++) begin
      if (chosen[w]) begin
        issue_walk    = issue_walk | WALK_ID_BITS'(w);
        issue_kind    = issue_kind | walk_kind[w];
        issue_page    = issue_page | walk_page[w];
        issue_set     = issue_set | walk_set[w];
        issue_way     = issue_way | walk_way[w];
        issue_half    = issue_half | walk_half[w];
        issue_buffer  = issue_buffer | walk_buffer[w];
        issue_op_type = walk_op_t'(issue_op_type | walk_op_type[w]);
        issue_mode    = lookup_mode_t'(issue_mode | walk_lookup_mode[w]);
      end
    end
  end

  logic [2:0] issue_slot;

  assign issue_slot = line_slot(issue_kind, issue_page[23:0]);

  // ------------------------------------------------------------------------
  // Lookup register
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_held  <= 1'b0;
      lookup_walk  <= '0;
      lookup_mode  <= LOOKUP_PROBE;
      lookup_kind  <= '0;
      lookup_index <= '0;
      lookup_slot  <= '0;
    end
    else if (issue_any && issue_is_lookup) begin
      lookup_held  <= 1'b1;
      lookup_walk  <= issue_walk;
      lookup_mode  <= issue_mode;
      lookup_kind  <= issue_kind;
      lookup_index <= line_key(issue_kind, issue_page);
      lookup_slot  <= issue_slot;
    end
    else if (lookup_ready) begin
      lookup_held <= 1'b0;
    end
  end

  assign lookup_valid = lookup_held;

  // ------------------------------------------------------------------------
  // Metadata read register
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held    <= 1'b0;
      read_id      <= '0;
      read_address <= '0;
    end
    else if (issue_any && issue_is_read) begin
      read_held    <= 1'b1;
      read_id      <= MDP_ID_BITS'(issue_walk);
      read_address <= {issue_kind, line_index(issue_kind, issue_page)};
    end
    else if (read_grant) begin
      read_held <= 1'b0;
    end
  end

  assign read_request = read_held;

  // Landing of a walk's line
  logic [WALK_ID_BITS-1:0] response_walk;

  assign response_walk = response_id[WALK_ID_BITS-1:0];
  assign land_valid    = response_valid && (response_id < MDP_ID_BITS'(WALK_SLOTS));
  assign land_set      = walk_set[response_walk];
  assign land_way      = walk_way[response_walk];

  // ------------------------------------------------------------------------
  // Operation register and read stage
  // ------------------------------------------------------------------------
  logic [WALK_ID_BITS-1:0]   op_walk;
  logic [KIND_BITS-1:0]      op_kind;
  logic [PAGE_BITS-1:0]      op_page;
  logic [BUFFER_ID_BITS-1:0] op_buffer;
  logic [2:0]                op_slot;
  logic [WALK_ID_BITS-1:0]   d1_walk;
  logic [KIND_BITS-1:0]      d1_kind;
  logic [PAGE_BITS-1:0]      d1_page;
  logic [BUFFER_ID_BITS-1:0] d1_buffer;
  logic                      d1_half;
  logic [2:0]                d1_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_held   <= 1'b0;
      op_walk   <= '0;
      op_type   <= WALK_OP_VERIFY;
      op_kind   <= '0;
      op_page   <= '0;
      op_buffer <= '0;
      op_set    <= '0;
      op_way    <= 1'b0;
      op_half   <= 1'b0;
      op_slot   <= '0;
    end
    else if (issue_any && issue_is_op) begin
      op_held   <= 1'b1;
      op_walk   <= issue_walk;
      op_type   <= issue_op_type;
      op_kind   <= issue_kind;
      op_page   <= issue_page;
      op_buffer <= issue_buffer;
      op_set    <= issue_set;
      op_way    <= issue_way;
      op_half   <= issue_half;
      op_slot   <= issue_slot;
    end
    else if (op_grant) begin
      op_held <= 1'b0;
    end
  end

  // A verify read is granted only while the verify register is free
  assign op_valid = op_held && ((op_type != WALK_OP_VERIFY) || vfy_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_walk   <= '0;
      d1_kind   <= '0;
      d1_page   <= '0;
      d1_buffer <= '0;
      d1_half   <= 1'b0;
      d1_slot   <= '0;
    end
    else if (op_grant) begin
      d1_walk   <= op_walk;
      d1_kind   <= op_kind;
      d1_page   <= op_page;
      d1_buffer <= op_buffer;
      d1_half   <= op_half;
      d1_slot   <= op_slot;
    end
  end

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
  assign fill_half   = d1_half;
  assign fill_page   = d1_page;
  assign fill_buffer = d1_buffer;

  // Fill ownership from the issue of a walk's first fill beat to its last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_claimed    <= 1'b0;
      fill_claim_walk <= '0;
    end
    else if (|(issue_grant & walk_op_request & walk_fill)) begin
      fill_claimed    <= 1'b1;
      fill_claim_walk <= issue_writeback ? WALK_ID_BITS'(WRITEBACK_WALK) : WALK_ID_BITS'(issue_pick_index);
    end
    else if (fill_op && fill_sent && (fill_error || fill_half)) begin
      fill_claimed <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Notices: results, read data, responses and verify outcomes, registered
  // ------------------------------------------------------------------------
  logic [2:0]               value_slot;
  logic [NODE_CTR_BITS-1:0] value_next;
  logic                     result_root;

  assign root_index  = result_set[3:0];
  assign result_root = result_valid && (result_code == RESULT_ROOT);
  assign value_slot  = read_walk_op ? d1_slot : result_slot;
  assign value_next  = result_root ? root_value : line_counter(read_line, value_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_result      <= '0;
      notice_done        <= '0;
      notice_verify      <= '0;
      notice_response    <= '0;
      notice_code        <= RESULT_HIT;
      notice_way         <= 1'b0;
      notice_set         <= '0;
      notice_root_locked <= 1'b0;
      notice_sent        <= 1'b0;
      notice_pass        <= 1'b0;
      notice_error       <= 1'b0;
    end
    else begin
      for (int w = 0; w < WALK_SLOTS; w++) begin
        notice_result[w]   <= result_valid && (result_walk == WALK_ID_BITS'(w));
        notice_done[w]     <= read_walk_op && (d1_walk == WALK_ID_BITS'(w));
        notice_verify[w]   <= vfy_response_valid && (vfy_response_id == VFY_ID_BITS'(w));
        notice_response[w] <= response_valid && (response_id == MDP_ID_BITS'(w));
      end
      notice_code        <= result_code;
      notice_way         <= result_way;
      notice_set         <= result_set;
      notice_root_locked <= root_locked;
      notice_sent        <= fill_sent;
      notice_pass        <= vfy_response_pass;
      notice_error       <= response_error;
    end
  end

  always_ff @(posedge clk) begin
    notice_value <= value_next;
    notice_zero  <= (value_next == '0);
    notice_mac   <= line_mac(read_line, value_slot);
  end

  // ------------------------------------------------------------------------
  // Verify outcome of a walk's pending line
  // ------------------------------------------------------------------------
  logic [WALK_ID_BITS-1:0] verify_walk;

  assign verify_walk  = vfy_response_id;
  assign verify_valid = vfy_response_valid && (vfy_response_id < VFY_ID_BITS'(WALK_SLOTS));
  assign verify_set   = walk_set[verify_walk];
  assign verify_way   = walk_way[verify_walk];
  assign verify_keep  = (walk_kind[verify_walk] == KIND_LEAF);

  assign idle = (walk_active == '0) && !matching && !pending && !lookup_held && !read_held && !op_held && (chosen == '0);

endmodule
