// ============================================================================
// mtu_node_cache.sv
// Node cache: tags, line states, data macros, lookup pipeline
// ============================================================================

module mtu_node_cache
  import mtu_pkg::*;
  import mtu_tree_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      enable,
  input  logic                      root_write,

  // Lookup issue
  input  logic                      lookup_valid,
  output logic                      lookup_ready,
  input  logic [WALK_ID_BITS-1:0]   lookup_walk,
  input  lookup_mode_t              lookup_mode,
  input  logic [KIND_BITS-1:0]      lookup_kind,
  input  logic [SET_BITS+NODE_TAG_BITS-1:0] lookup_index,
  input  logic [2:0]                lookup_slot,

  // Lookup result, four cycles after issue
  output logic                      result_valid,
  output logic [WALK_ID_BITS-1:0]   result_walk,
  output result_t                   result_code,
  output logic                      result_way,
  output logic [SET_BITS-1:0]       result_set,
  output logic [2:0]                result_slot,

  // Walk data operation
  input  logic                      walk_op_valid,
  input  walk_op_t                  walk_op_type,
  input  logic [SET_BITS-1:0]       walk_op_set,
  input  logic                      walk_op_way,
  input  logic                      walk_op_half,
  output logic                      walk_op_grant,

  // Write-back data operation
  input  logic                      wb_op_valid,
  input  wb_op_t                    wb_op_type,
  input  logic [SET_BITS-1:0]       wb_op_set,
  input  logic                      wb_op_way,
  output logic                      wb_op_grant,
  input  logic [LINE_BITS-1:0]      work_line,

  // Landing of a metadata read response
  input  logic                      land_valid,
  input  logic                      land_error,
  input  logic [SET_BITS-1:0]       land_set,
  input  logic                      land_way,
  input  logic [LINE_BITS-1:0]      land_data,

  // Verify outcome of a pending line
  input  logic                      verify_in_valid,
  input  logic                      verify_in_pass,
  input  logic                      verify_in_keep,
  input  logic [SET_BITS-1:0]       verify_in_set,
  input  logic                      verify_in_way,

  // Read data, the cycle after a read or after a granted operation
  output logic                      read_walk_op,
  output walk_op_t                  read_walk_type,
  output logic                      read_wb_op,
  output wb_op_t                    read_wb_type,
  output logic [LINE_BITS-1:0]      read_line,
  input  logic                      read_fill_sent,

  output logic                      cache_event
);

  // ------------------------------------------------------------------------
  // Line states and most recently used way, in flops
  // ------------------------------------------------------------------------
  logic [1:0][1:0]             line_state [SETS];
  logic [SETS-1:0]             recent_way;

  // ------------------------------------------------------------------------
  // Tag macros
  // ------------------------------------------------------------------------
  logic [1:0]                     tag_enable;
  logic [1:0]                     tag_write;
  logic [SET_BITS-1:0]            tag_address;
  logic [TAG_WORD_BITS-1:0]       tag_write_data;
  logic [1:0][TAG_WORD_BITS-1:0]  tag_read_data;

  for (genvar w = 0; w < 2; w++) begin : g_tag
    mtu_sram_64x28 u_tag (
      .clk        (clk),
      .enable     (tag_enable[w]),
      .write      (tag_write[w]),
      .address    (tag_address),
      .write_data (tag_write_data),
      .read_data  (tag_read_data[w])
    );
  end

  // ------------------------------------------------------------------------
  // Lookup stage 0: tag read
  // ------------------------------------------------------------------------
  logic                     s1_valid;
  logic [WALK_ID_BITS-1:0]  s1_walk;
  lookup_mode_t             s1_mode;
  logic [KIND_BITS-1:0]     s1_kind;
  logic [NODE_TAG_BITS-1:0] s1_tag;
  logic [SET_BITS-1:0]      s1_set;
  logic [2:0]               s1_slot;

  logic                     s2_valid;
  logic [WALK_ID_BITS-1:0]  s2_walk;
  lookup_mode_t             s2_mode;
  logic [KIND_BITS-1:0]     s2_kind;
  logic [NODE_TAG_BITS-1:0] s2_tag;
  logic [SET_BITS-1:0]      s2_set;
  logic [2:0]               s2_slot;
  logic [1:0]               s2_word_match;
  logic [1:0][1:0]          s2_state;
  logic                     s2_stale;
  logic [SETS-1:0]          s2_set_hot;

  logic                     s2_allocating_mode;
  logic                     s2_allocate;
  logic                     s2_victim_way;
  logic [1:0]               s2_new_state;

  // A lookup in stage 2 may write its tag, so no tag read issues beside it
  assign s2_allocating_mode = s2_valid && ((s2_mode == LOOKUP_FETCH) || (s2_mode == LOOKUP_FETCH_LOCK));
  assign lookup_ready       = !s2_allocating_mode;

  always_comb begin
    tag_enable     = '0;
    tag_write      = '0;
    tag_address    = s2_allocating_mode ? s2_set : lookup_index[SET_BITS-1:0];
    tag_write_data = {s2_kind, s2_tag, s2_new_state, ^{s2_kind, s2_tag}, 2'b00};
    if (s2_allocate) begin
      tag_enable[s2_victim_way] = 1'b1;
      tag_write[s2_victim_way]  = 1'b1;
    end
    else if (lookup_valid && lookup_ready && (lookup_mode != LOOKUP_ROOT)) begin
      tag_enable = 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end
    else begin
      s1_valid <= lookup_valid && lookup_ready;
    end
  end

  always_ff @(posedge clk) begin
    s1_walk <= lookup_walk;
    s1_mode <= lookup_mode;
    s1_kind <= lookup_kind;
    s1_tag  <= lookup_index[SET_BITS +: NODE_TAG_BITS];
    s1_set  <= lookup_index[SET_BITS-1:0];
    s1_slot <= lookup_slot;
  end

  // ------------------------------------------------------------------------
  // Verify outcomes, applied to the states in the next cycle
  // ------------------------------------------------------------------------
  logic                verify_valid;
  logic                verify_pass;
  logic                verify_keep;
  logic [SET_BITS-1:0] verify_set;
  logic                verify_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verify_valid <= 1'b0;
      verify_pass  <= 1'b0;
      verify_keep  <= 1'b0;
      verify_set   <= '0;
      verify_way   <= 1'b0;
    end
    else begin
      verify_valid <= verify_in_valid;
      verify_pass  <= verify_in_pass;
      verify_keep  <= verify_in_keep;
      verify_set   <= verify_in_set;
      verify_way   <= verify_in_way;
    end
  end

  // A failed read frees its way a cycle later
  logic                land_failed;
  logic [SET_BITS-1:0] land_failed_set;
  logic                land_failed_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_failed     <= 1'b0;
      land_failed_set <= '0;
      land_failed_way <= 1'b0;
    end
    else begin
      land_failed     <= land_valid && land_error;
      land_failed_set <= land_set;
      land_failed_way <= land_way;
    end
  end

  // ------------------------------------------------------------------------
  // Lookup stage 1: register the tag words and the line states
  // ------------------------------------------------------------------------
  // The states are copied a cycle before the decision. Any state or tag
  // write to the same set in that cycle makes the copy stale, and the lookup
  // is then replayed; a disable clears valid lines in the copy as in the
  // flops.
  logic                release_valid;
  logic [1:0]          release_state;
  logic                release_way;
  logic [SET_BITS-1:0] release_set;
  logic                d1_way;
  logic [SET_BITS-1:0] d1_set;
  logic [1:0][1:0]     s1_state;
  logic                s1_stale;

  assign s1_stale = ((s2_allocate || s2_lock) && (s2_set == s1_set))
                 || (verify_valid && (verify_set == s1_set))
                 || (land_failed && (land_failed_set == s1_set))
                 || (release_valid && (release_set == s1_set));

  // Tag compare against the words read, a cycle ahead of the decision
  logic [1:0] s1_word_match;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    logic [KIND_BITS-1:0]     word_kind;
    logic [NODE_TAG_BITS-1:0] word_tag;
    logic                     word_parity;
    logic                     unused_word;

    assign word_kind   = tag_read_data[w][27:24];
    assign word_tag    = tag_read_data[w][23:5];
    assign word_parity = tag_read_data[w][2];
    assign unused_word = ^{tag_read_data[w][4:3], tag_read_data[w][1:0]};

    assign s1_word_match[w] = (word_kind == s1_kind)
                           && (word_tag == s1_tag)
                           && (word_parity == ^{word_kind, word_tag})
                           && (s1_kind != KIND_LEAF);
  end

  always_comb begin
    s1_state = line_state[s1_set];
    for (int w = 0; w < 2; w++) begin
      if (!enable && (s1_state[w] == LINE_VALID)) begin
        s1_state[w] = LINE_INVALID;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end
    else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_walk     <= s1_walk;
    s2_mode     <= s1_mode;
    s2_kind     <= s1_kind;
    s2_tag      <= s1_tag;
    s2_set      <= s1_set;
    s2_slot     <= s1_slot;
    s2_word_match <= s1_word_match;
    s2_state    <= s1_state;
    s2_stale    <= s1_stale;
    for (int s = 0; s < SETS; s++) begin
      s2_set_hot[s] <= (s1_set == s[SET_BITS-1:0]);
    end
  end

  // ------------------------------------------------------------------------
  // Lookup stage 2: compare and decide
  // ------------------------------------------------------------------------
  logic [1:0]          s2_match;
  logic                s2_hit;
  logic                s2_hit_way;
  logic [1:0]          s2_hit_state;
  logic                s2_victim_found;
  logic                s2_lock;
  result_t             s2_code;
  logic                s2_way;

  for (genvar w = 0; w < 2; w++) begin : g_match
    assign s2_match[w] = (s2_state[w] != LINE_INVALID) && s2_word_match[w];
  end

  assign s2_hit       = |s2_match;
  assign s2_hit_way   = s2_match[1];
  assign s2_hit_state = s2_state[s2_hit_way];

  // Victim: an invalid way, else the older valid way
  always_comb begin
    s2_victim_found = 1'b1;
    s2_victim_way   = 1'b0;
    if (s2_state[0] == LINE_INVALID) begin
      s2_victim_way = 1'b0;
    end
    else if (s2_state[1] == LINE_INVALID) begin
      s2_victim_way = 1'b1;
    end
    else if ((s2_state[0] == LINE_VALID) && (s2_state[1] == LINE_VALID)) begin
      s2_victim_way = !recent_way[s2_set];
    end
    else if (s2_state[0] == LINE_VALID) begin
      s2_victim_way = 1'b0;
    end
    else if (s2_state[1] == LINE_VALID) begin
      s2_victim_way = 1'b1;
    end
    else begin
      s2_victim_found = 1'b0;
    end
  end

  always_comb begin
    s2_code      = RESULT_WAIT;
    s2_way       = s2_hit_way;
    s2_allocate  = 1'b0;
    s2_lock      = 1'b0;
    s2_new_state = (s2_mode == LOOKUP_FETCH_LOCK) ? LINE_LOCKED : LINE_PENDING;
    if (s2_mode == LOOKUP_ROOT) begin
      s2_code = RESULT_ROOT;
    end
    else if (s2_stale) begin
      s2_code = RESULT_REPLAY;
    end
    else if (s2_hit) begin
      if (s2_hit_state != LINE_VALID) begin
        s2_code = RESULT_WAIT;
      end
      else if ((s2_mode == LOOKUP_PROBE_LOCK) || (s2_mode == LOOKUP_FETCH_LOCK)) begin
        s2_code = RESULT_LOCKED;
        s2_lock = 1'b1;
      end
      else begin
        s2_code = RESULT_HIT;
      end
    end
    else if ((s2_mode == LOOKUP_PROBE) || (s2_mode == LOOKUP_PROBE_LOCK)) begin
      s2_code = RESULT_MISS;
    end
    else if (s2_victim_found) begin
      s2_code     = RESULT_ALLOC;
      s2_way      = s2_victim_way;
      s2_allocate = 1'b1;
    end
    if (!s2_valid) begin
      s2_allocate = 1'b0;
      s2_lock     = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Lookup stage 3: data read of a hit
  // ------------------------------------------------------------------------
  logic                    s3_valid;
  logic [WALK_ID_BITS-1:0] s3_walk;
  result_t                 s3_code;
  logic                    s3_way;
  logic [SET_BITS-1:0]     s3_set;
  logic [2:0]              s3_slot;
  logic                    s3_read;
  logic                    s3_busy;
  logic                    s3_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end
    else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_walk <= s2_walk;
    s3_code <= s2_code;
    s3_way  <= s2_way;
    s3_set  <= s2_set;
    s3_slot <= s2_slot;
  end

  // A landing on the same way takes the port, so the lookup is replayed
  assign s3_blocked = land_valid;
  assign s3_read    = s3_valid && (s3_code == RESULT_HIT) && !s3_blocked;

  // A root result takes the read stage too, since the walker registers the
  // root value where it would register a counter of the line read
  assign s3_busy    = s3_read || (s3_valid && (s3_code == RESULT_ROOT));

  // ------------------------------------------------------------------------
  // Data port arbitration
  // ------------------------------------------------------------------------
  logic walk_op_uses_macro;
  logic walk_op_writes;
  logic wb_op_uses_macro;
  logic wb_op_writes;

  assign walk_op_uses_macro = (walk_op_type == WALK_OP_VERIFY) || (walk_op_type == WALK_OP_MAC)
                           || (walk_op_type == WALK_OP_FILL) || (walk_op_type == WALK_OP_ZERO_LINE);
  assign walk_op_writes     = (walk_op_type == WALK_OP_ZERO_LINE);
  assign wb_op_uses_macro   = (wb_op_type == WB_OP_READ) || (wb_op_type == WB_OP_SIGN_LINE)
                           || (wb_op_type == WB_OP_WRITE);
  assign wb_op_writes       = (wb_op_type == WB_OP_WRITE);

  // Landings and lookup hits come first; other macro operations wait for a
  // cycle without a landing
  assign wb_op_grant   = wb_op_valid && !s3_busy && !(wb_op_uses_macro && land_valid);
  assign walk_op_grant = walk_op_valid && !s3_busy && !wb_op_grant
                      && !(walk_op_uses_macro && land_valid);

  // ------------------------------------------------------------------------
  // Data macros: macro 2w + h holds half h of way w
  // ------------------------------------------------------------------------
  logic [3:0]                   data_enable;
  logic [3:0]                   data_write;
  logic [1:0][SET_BITS-1:0]     data_address;
  logic [LINE_BITS-1:0]         data_write_line;
  logic [3:0][BEAT_BITS-1:0]    data_read;
  logic                         op_way;
  logic [SET_BITS-1:0]          op_set;
  logic [1:0]                   op_halves;
  logic                         op_macro;
  logic                         op_write;
  logic                         op_zero;

  always_comb begin
    op_way    = s3_way;
    op_set    = s3_set;
    op_halves = 2'b11;
    op_macro  = s3_read;
    op_write  = 1'b0;
    op_zero   = 1'b0;
    if (wb_op_grant) begin
      op_way   = wb_op_way;
      op_set   = wb_op_set;
      op_macro = wb_op_uses_macro;
      op_write = wb_op_writes;
    end
    else if (walk_op_grant) begin
      op_way   = walk_op_way;
      op_set   = walk_op_set;
      op_macro = walk_op_uses_macro;
      op_write = walk_op_writes;
      op_zero  = (walk_op_type == WALK_OP_ZERO_LINE);
      if (walk_op_type == WALK_OP_FILL) begin
        op_halves = walk_op_half ? 2'b10 : 2'b01;
      end
    end
  end

  assign data_write_line = land_valid ? land_data : (op_zero ? '0 : work_line);

  always_comb begin
    data_enable  = '0;
    data_write   = '0;
    data_address = {op_set, op_set};
    for (int w = 0; w < 2; w++) begin
      if (land_valid && !land_error && (land_way == w[0])) begin
        data_enable[2*w]   = 1'b1;
        data_enable[2*w+1] = 1'b1;
        data_write[2*w]    = 1'b1;
        data_write[2*w+1]  = 1'b1;
        data_address[w]    = land_set;
      end
      else if (op_macro && (op_way == w[0])) begin
        data_enable[2*w]   = op_halves[0];
        data_enable[2*w+1] = op_halves[1];
        data_write[2*w]    = op_write;
        data_write[2*w+1]  = op_write;
      end
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_data
    mtu_sram_64x256 u_data (
      .clk        (clk),
      .enable     (data_enable[m]),
      .write      (data_write[m]),
      .address    (data_address[m/2]),
      .write_data (data_write_line[(m%2)*BEAT_BITS +: BEAT_BITS]),
      .read_data  (data_read[m])
    );
  end

  // ------------------------------------------------------------------------
  // Read stage: result delivery and operation completion
  // ------------------------------------------------------------------------
  logic                d1_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      read_walk_op <= 1'b0;
      read_wb_op   <= 1'b0;
    end
    else begin
      result_valid <= s3_valid;
      read_walk_op <= walk_op_grant;
      read_wb_op   <= wb_op_grant;
    end
  end

  always_ff @(posedge clk) begin
    result_walk    <= s3_walk;
    result_code    <= (s3_valid && (s3_code == RESULT_HIT) && s3_blocked) ? RESULT_REPLAY : s3_code;
    result_way     <= s3_way;
    result_set     <= s3_set;
    result_slot    <= s3_slot;
    read_walk_type <= walk_op_type;
    read_wb_type   <= wb_op_type;
    d1_way         <= op_way;
    d1_set         <= op_set;
    d1_half        <= walk_op_half;
  end

  assign read_line = d1_way ? {data_read[3], data_read[2]} : {data_read[1], data_read[0]};

  // ------------------------------------------------------------------------
  // Line state updates
  // ------------------------------------------------------------------------
  // Completion of a data operation frees or publishes its line, written to
  // the states in the next cycle
  logic       release_next_valid;
  logic [1:0] release_next_state;

  always_comb begin
    release_next_valid = 1'b0;
    release_next_state = LINE_VALID;
    if (read_walk_op) begin
      if (read_walk_type == WALK_OP_MAC) begin
        release_next_valid = 1'b1;
      end
      else if ((read_walk_type == WALK_OP_FILL) && d1_half && read_fill_sent) begin
        release_next_valid = 1'b1;
        release_next_state = LINE_INVALID;
      end
      else if (read_walk_type == WALK_OP_DROP) begin
        release_next_valid = 1'b1;
        release_next_state = LINE_INVALID;
      end
    end
    else if (read_wb_op) begin
      if (read_wb_type == WB_OP_UNLOCK) begin
        release_next_valid = 1'b1;
      end
      else if (read_wb_type == WB_OP_DROP) begin
        release_next_valid = 1'b1;
        release_next_state = LINE_INVALID;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_state <= LINE_INVALID;
      release_set   <= '0;
      release_way   <= 1'b0;
    end
    else begin
      release_valid <= release_next_valid;
      release_state <= release_next_state;
      release_set   <= d1_set;
      release_way   <= d1_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        line_state[s] <= '{default: '0};
      end
      recent_way <= '0;
    end
    else begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < 2; w++) begin
          if (s2_allocate && s2_set_hot[s] && (s2_victim_way == w[0])) begin
            line_state[s][w] <= s2_new_state;
          end
          else if (s2_lock && s2_set_hot[s] && (s2_hit_way == w[0])) begin
            line_state[s][w] <= LINE_LOCKED;
          end
          else if (verify_valid && (verify_set == s[SET_BITS-1:0]) && (verify_way == w[0])) begin
            // A leaf stays pending until its fill, and a line fetched for
            // the write-back stays locked
            if (!verify_pass) begin
              line_state[s][w] <= LINE_INVALID;
            end
            else if (!verify_keep && (line_state[s][w] != LINE_LOCKED)) begin
              line_state[s][w] <= LINE_VALID;
            end
          end
          else if (land_failed && (land_failed_set == s[SET_BITS-1:0]) && (land_failed_way == w[0])) begin
            line_state[s][w] <= LINE_INVALID;
          end
          else if (release_valid && (release_set == s[SET_BITS-1:0]) && (release_way == w[0])) begin
            line_state[s][w] <= release_state;
          end
          else if (!enable && (line_state[s][w] == LINE_VALID)) begin
            line_state[s][w] <= LINE_INVALID;
          end
        end
      end
      for (int s = 0; s < SETS; s++) begin
        if (s2_allocate && s2_set_hot[s]) begin
          recent_way[s] <= s2_victim_way;
        end
        else if (s2_valid && s2_hit && s2_set_hot[s]) begin
          recent_way[s] <= s2_hit_way;
        end
      end
    end
  end

  // A root write comes only with the tree idle and disabled, when every line
  // is invalid, so no line of the old tree is used under the new roots
  always_ff @(posedge clk) begin
    if (rst_n && root_write) begin
      for (int s = 0; s < SETS; s++) begin
        assert ((line_state[s][0] == LINE_INVALID) && (line_state[s][1] == LINE_INVALID));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_event <= 1'b0;
    end
    else begin
      cache_event <= verify_valid || land_failed || release_valid;
    end
  end

endmodule
