// ============================================================================
// mtu_walk.sv
// One walk: probe, descend, fetch, verify and fill
// ============================================================================

module mtu_walk
  import mtu_pkg::*;
  import mtu_tree_pkg::*;
#(
  parameter bit WRITEBACK = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_mode,

  // Start
  input  logic                        start,
  input  logic [PAGE_BITS-1:0]        start_page,
  input  logic [BUFFER_ID_BITS-1:0]   start_buffer,
  input  logic                        start_follow,
  input  logic [3:0]                  start_follow_walk,
  input  logic [LEVEL_BITS-1:0]       start_follow_level,
  input  logic [WB_BUFFERS-1:0]       start_buffer_wait,
  input  logic [KIND_BITS-1:0]        start_target,
  input  logic                        start_zero,

  // Progress of other walks
  input  logic                        progress_valid_a,
  input  logic [3:0]                  progress_walk_a,
  input  logic [LEVEL_BITS-1:0]       progress_level_a,
  input  logic                        progress_valid_b,
  input  logic [3:0]                  progress_walk_b,
  input  logic [LEVEL_BITS-1:0]       progress_level_b,
  input  logic                        follow_walk_active,
  input  logic [WB_BUFFERS-1:0]       buffer_free,
  input  logic                        cache_event,
  input  logic                        tick,
  input  logic                        bump_valid,
  input  logic [KIND_BITS-1:0]        bump_kind,

  // Requests, granted when the issue stage takes them
  output logic                        lookup_request,
  output lookup_mode_t                lookup_mode,
  output logic                        read_request,
  output logic                        op_request,
  output walk_op_t                    op_type,
  input  logic                        issue_grant,

  // Registered results, read data and responses
  input  logic                        result_valid,
  input  result_t                     result_code,
  input  logic                        result_way,
  input  logic [SET_BITS-1:0]         result_set,
  input  logic                        root_locked,
  input  logic [NODE_CTR_BITS-1:0]    value,
  input  logic                        value_zero,
  input  logic [MAC_BITS-1:0]         value_mac,
  input  logic                        response_valid,
  input  logic                        response_error,
  input  logic                        op_done,
  input  logic                        fill_sent,

  // Verify
  input  logic                        verify_valid,
  input  logic                        verify_pass,

  // State
  output logic                        active,
  output logic [PAGE_BITS-1:0]        page,
  output logic [BUFFER_ID_BITS-1:0]   buffer,
  output logic [KIND_BITS-1:0]        kind,
  output logic [SET_BITS-1:0]         line_set,
  output logic                        line_way,
  output logic                        half,
  output logic [LEVEL_BITS-1:0]       progress_level,
  output logic [3:0]                  follow_target,
  output logic [NODE_CTR_BITS-1:0]    counter,
  output logic [MAC_BITS-1:0]         mac,
  output logic                        done,
  output logic                        done_error,
  output logic [KIND_BITS-1:0]        zero_kind
);

  typedef enum logic [3:0] {
    WALK_IDLE       = 4'd0,
    WALK_HOLD       = 4'd1,
    WALK_LOOKUP_REQ = 4'd2,
    WALK_LOOKUP     = 4'd3,
    WALK_WAIT       = 4'd4,
    WALK_READ_REQ   = 4'd5,
    WALK_READ       = 4'd6,
    WALK_OP_REQ     = 4'd7,
    WALK_OP         = 4'd8,
    WALK_VERIFY     = 4'd9
  } walk_state_t;

  walk_state_t                 state;
  walk_state_t                 state_next;
  logic                        descend;
  logic                        follow;
  logic [3:0]                  follow_walk;
  logic [LEVEL_BITS-1:0]       follow_level;
  logic [WB_BUFFERS-1:0]       buffer_wait;
  logic [KIND_BITS-1:0]        target;
  logic                        zero;
  walk_op_t                    op_next;
  logic [KIND_BITS-1:0]        kind_next;
  logic                        descend_next;
  logic                        zero_next;
  logic                        half_next;
  logic                        counter_load;
  logic                        counter_zero;
  logic                        mac_load;
  logic                        line_load;
  logic                        follow_release;
  logic [WB_BUFFERS-1:0]       buffer_wait_next;
  logic                        follow_next;
  logic                        stale;
  logic                        stale_next;
  logic                        bump_hit;
  logic                        finish;
  logic                        finish_error;
  logic                        zero_kind_load;
  logic                        descend_take;
  logic                        descend_zero;
  logic [KIND_BITS-1:0]        descend_child;

  assign active         = (state != WALK_IDLE);
  assign follow_target  = follow_walk;
  assign progress_level = descend ? kind_level(kind) : 4'd9;
  assign lookup_request = (state == WALK_LOOKUP_REQ) && !stale;
  assign read_request   = (state == WALK_READ_REQ);
  assign op_request     = (state == WALK_OP_REQ);

  always_comb begin
    if (kind == KIND_ROOT) begin
      lookup_mode = LOOKUP_ROOT;
    end
    else if (!descend) begin
      lookup_mode = (WRITEBACK && (kind == target)) ? LOOKUP_PROBE_LOCK : LOOKUP_PROBE;
    end
    else begin
      lookup_mode = (WRITEBACK && (kind == target)) ? LOOKUP_FETCH_LOCK : LOOKUP_FETCH;
    end
  end

  // ------------------------------------------------------------------------
  // Hold release: the followed walk has passed the shared level, or the
  // write-back buffer holding the page has been written
  // ------------------------------------------------------------------------
  assign follow_release = !follow_walk_active
                       || (progress_valid_a && (progress_walk_a == follow_walk) && (progress_level_a < follow_level))
                       || (progress_valid_b && (progress_walk_b == follow_walk) && (progress_level_b < follow_level));
  assign follow_next      = follow && !follow_release;
  assign buffer_wait_next = buffer_wait & ~buffer_free;

  // ------------------------------------------------------------------------
  // A write-back may bump the counter that a walk has copied but not yet
  // used to fetch its line. The walk then goes back to the parent for a new
  // copy, and drops a line that it has just reserved with the old one.
  // ------------------------------------------------------------------------
  assign bump_hit = bump_valid && descend && (kind >= KIND_L1) && (kind <= KIND_L8) && (bump_kind == kind)
                 && ((state == WALK_LOOKUP_REQ) || (state == WALK_LOOKUP) || (state == WALK_WAIT));

  // ------------------------------------------------------------------------
  // Next state
  // ------------------------------------------------------------------------
  always_comb begin
    state_next   = state;
    op_next      = op_type;
    kind_next    = kind;
    descend_next = descend;
    zero_next    = zero;
    half_next    = half;
    counter_load = 1'b0;
    mac_load     = 1'b0;
    line_load    = 1'b0;
    finish       = 1'b0;
    finish_error = 1'b0;
    zero_kind_load = 1'b0;
    stale_next    = stale || bump_hit;
    descend_take  = 1'b0;
    descend_zero  = counter_zero;
    descend_child = (kind == KIND_ROOT) ? KIND_L8 : ((kind == KIND_L1) ? KIND_LEAF : kind - 4'd1);

    case (state)
      WALK_IDLE: begin
        if (start) begin
          kind_next    = WRITEBACK ? start_target : KIND_L1;
          descend_next = WRITEBACK && ((start_target == KIND_LEAF_MAC) || start_zero);
          zero_next    = start_zero;
          half_next    = 1'b0;
          stale_next   = 1'b0;
          state_next   = (start_follow || (|start_buffer_wait)) ? WALK_HOLD : WALK_LOOKUP_REQ;
        end
      end

      WALK_HOLD: begin
        if (!follow_next && (buffer_wait_next == '0)) begin
          state_next = WALK_LOOKUP_REQ;
        end
      end

      // Back to the parent for a fresh counter
      WALK_LOOKUP_REQ: begin
        if (stale) begin
          stale_next   = 1'b0;
          descend_next = 1'b0;
          kind_next    = (kind == KIND_L8) ? KIND_ROOT : kind + 4'd1;
        end
        else if (issue_grant) begin
          state_next = WALK_LOOKUP;
        end
      end

      WALK_LOOKUP: begin
        if (result_valid) begin
          case (result_code)
            RESULT_REPLAY: begin
              state_next = WALK_LOOKUP_REQ;
            end
            RESULT_MISS: begin
              kind_next  = (kind == KIND_L8) ? KIND_ROOT : kind + 4'd1;
              state_next = WALK_LOOKUP_REQ;
            end
            RESULT_ROOT: begin
              if (root_locked) begin
                state_next = WALK_WAIT;
              end
              else begin
                counter_load = 1'b1;
                descend_take = 1'b1;
                descend_zero = value_zero;
              end
            end
            RESULT_HIT: begin
              if (kind == KIND_LEAF_MAC) begin
                mac_load   = 1'b1;
                kind_next  = KIND_LEAF;
                state_next = WALK_LOOKUP_REQ;
              end
              else begin
                counter_load = 1'b1;
                descend_take = 1'b1;
                descend_zero = value_zero;
              end
            end
            RESULT_LOCKED: begin
              line_load  = 1'b1;
              finish       = 1'b1;
              state_next = WALK_IDLE;
            end
            RESULT_ALLOC: begin
              line_load = 1'b1;
              if (stale_next) begin
                op_next    = WALK_OP_DROP;
                state_next = WALK_OP_REQ;
              end
              else if (zero) begin
                op_next    = WALK_OP_ZERO_LINE;
                state_next = WALK_OP_REQ;
              end
              else begin
                state_next = WALK_READ_REQ;
              end
            end
            default: begin
              state_next = WALK_WAIT;
            end
          endcase
        end
      end

      WALK_WAIT: begin
        if (cache_event || tick || stale) begin
          state_next = WALK_LOOKUP_REQ;
        end
      end

      WALK_READ_REQ: begin
        if (issue_grant) begin
          state_next = WALK_READ;
        end
      end

      WALK_READ: begin
        if (response_valid) begin
          if (response_error) begin
            if (WRITEBACK) begin
              finish       = 1'b1;
              finish_error = 1'b1;
              state_next = WALK_IDLE;
            end
            else begin
              op_next    = WALK_OP_ERROR_FILL;
              state_next = WALK_OP_REQ;
            end
          end
          else if (kind == KIND_LEAF_MAC) begin
            if (WRITEBACK) begin
              finish       = 1'b1;
              state_next = WALK_IDLE;
            end
            else begin
              op_next    = WALK_OP_MAC;
              state_next = WALK_OP_REQ;
            end
          end
          else begin
            op_next    = WALK_OP_VERIFY;
            state_next = WALK_OP_REQ;
          end
        end
      end

      WALK_OP_REQ: begin
        if (issue_grant) begin
          state_next = WALK_OP;
        end
      end

      WALK_OP: begin
        if (op_done) begin
          case (op_type)
            WALK_OP_VERIFY: begin
              counter_load = (kind != KIND_LEAF);
              state_next   = WALK_VERIFY;
            end
            WALK_OP_MAC: begin
              mac_load   = 1'b1;
              kind_next  = KIND_LEAF;
              state_next = WALK_LOOKUP_REQ;
            end
            WALK_OP_ZERO_LINE: begin
              finish       = 1'b1;
              state_next = WALK_IDLE;
            end
            WALK_OP_DROP: begin
              stale_next = 1'b1;
              state_next = WALK_LOOKUP_REQ;
            end
            WALK_OP_ERROR_FILL: begin
              state_next = fill_sent ? WALK_IDLE : WALK_OP_REQ;
            end
            default: begin
              if (!fill_sent) begin
                state_next = WALK_OP_REQ;
              end
              else if (!half) begin
                half_next  = 1'b1;
                state_next = WALK_OP_REQ;
              end
              else begin
                state_next = WALK_IDLE;
              end
            end
          endcase
        end
      end

      WALK_VERIFY: begin
        if (verify_valid) begin
          if (!verify_pass) begin
            if (WRITEBACK) begin
              finish       = 1'b1;
              finish_error = 1'b1;
              state_next = WALK_IDLE;
            end
            else begin
              op_next    = WALK_OP_ERROR_FILL;
              state_next = WALK_OP_REQ;
            end
          end
          else if (kind == KIND_LEAF) begin
            half_next  = 1'b0;
            op_next    = WALK_OP_FILL;
            state_next = WALK_OP_REQ;
          end
          else if (WRITEBACK && (kind == target)) begin
            finish       = 1'b1;
            state_next = WALK_IDLE;
          end
          else begin
            descend_take = 1'b1;
          end
        end
      end

      default: begin
        state_next = WALK_IDLE;
      end
    endcase

    // Take the parent counter and step down one level. A zero counter means
    // that nothing below it was ever written.
    if (descend_take) begin
      stale_next   = 1'b0;
      descend_next = 1'b1;
      state_next   = WALK_LOOKUP_REQ;
      if (WRITEBACK && descend_zero) begin
        kind_next      = target;
        zero_next      = 1'b1;
        zero_kind_load = 1'b1;
      end
      else if (WRITEBACK) begin
        kind_next = descend_child;
      end
      else if (descend_zero) begin
        kind_next  = KIND_LEAF;
        half_next  = 1'b0;
        op_next    = WALK_OP_ZERO_FILL;
        state_next = WALK_OP_REQ;
      end
      else if (descend_child == KIND_LEAF) begin
        kind_next = KIND_LEAF_MAC;
      end
      else begin
        kind_next = descend_child;
      end
      // A root copy can be taken in the cycle of the root's increment
      if (bump_valid && (bump_kind == kind_next) && (kind_next >= KIND_L1) && (kind_next <= KIND_L8)) begin
        stale_next = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= WALK_IDLE;
      op_type      <= WALK_OP_VERIFY;
      kind         <= KIND_L1;
      descend      <= 1'b0;
      zero         <= 1'b0;
      half         <= 1'b0;
      stale        <= 1'b0;
      follow       <= 1'b0;
      follow_walk  <= '0;
      follow_level <= '0;
      buffer_wait  <= '0;
      target       <= KIND_L1;
      line_set     <= '0;
      line_way     <= 1'b0;
      page         <= '0;
      buffer       <= '0;
      done         <= 1'b0;
      done_error   <= 1'b0;
      zero_kind    <= KIND_LEAF;
    end
    else begin
      state   <= state_next;
      op_type <= op_next;
      kind    <= kind_next;
      descend <= descend_next;
      zero    <= zero_next;
      half    <= half_next;
      stale   <= stale_next;
      done       <= finish;
      done_error <= finish_error;
      if (start && (state == WALK_IDLE)) begin
        zero_kind <= KIND_LEAF;
      end
      else if (zero_kind_load) begin
        zero_kind <= descend_child;
      end
      if (start && (state == WALK_IDLE)) begin
        follow       <= start_follow;
        follow_walk  <= start_follow_walk;
        follow_level <= start_follow_level;
        buffer_wait  <= start_buffer_wait;
        target       <= start_target;
        page         <= start_page;
        buffer       <= start_buffer;
      end
      else begin
        follow      <= follow_next;
        buffer_wait <= buffer_wait_next;
      end
      if (line_load) begin
        line_set <= result_set;
        line_way <= result_way;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Counter and MAC registers, clock gated
  // ------------------------------------------------------------------------
  logic counter_clock;

  mtu_clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (!rst_n || counter_load),
    .test_enable (scan_mode),
    .gated_clk   (counter_clock)
  );

  always_ff @(posedge counter_clock) begin
    counter <= value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_zero <= 1'b1;
    end
    else if (counter_load) begin
      counter_zero <= value_zero;
    end
  end

  if (WRITEBACK) begin : g_no_mac
    assign mac = '0;
    logic unused_mac;
    assign unused_mac = mac_load || (|value_mac);
  end
  else begin : g_mac
    logic mac_clock;

    mtu_clock_gate u_mac_gate (
      .clk         (clk),
      .enable      (!rst_n || mac_load),
      .test_enable (scan_mode),
      .gated_clk   (mac_clock)
    );

    always_ff @(posedge mac_clock) begin
      mac <= value_mac;
    end
  end

endmodule
