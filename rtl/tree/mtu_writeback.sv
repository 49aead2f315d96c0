// ============================================================================
// mtu_writeback.sv
// Write-back buffers and write-through tree update
// ============================================================================

module mtu_writeback
  import mtu_pkg::*;
  import mtu_tree_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_mode,

  // Bank write-backs
  input  logic [BANKS-1:0]                  wb_req_valid,
  input  logic [BANKS-1:0][PAGE_BITS-1:0]   wb_req_page,
  output logic [BANKS-1:0]                  wb_grant,
  input  logic [BANKS-1:0]                  wb_valid,
  input  logic [BANKS-1:0]                  wb_beat,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]   wb_data,

  // Buffer search by a new walk
  input  logic [PAGE_BITS-1:0]              search_page,
  output logic [WB_BUFFERS-1:0]             search_hit,
  output logic [WB_BUFFERS-1:0]             buffer_free,

  // Write-back walk
  output logic                              walk_start,
  output logic [KIND_BITS-1:0]              walk_target,
  output logic                              walk_zero,
  output logic [PAGE_BITS-1:0]              walk_page,
  input  logic                              walk_done,
  input  logic                              walk_error,
  input  logic [SET_BITS-1:0]               walk_set,
  input  logic                              walk_way,
  input  logic [KIND_BITS-1:0]              walk_zero_kind,

  // Node cache operations
  output logic                              op_valid,
  output wb_op_t                            op_type,
  output logic [SET_BITS-1:0]               op_set,
  output logic                              op_way,
  input  logic                              op_grant,
  input  logic                              op_done,
  input  wb_op_t                            op_done_type,
  input  logic [LINE_BITS-1:0]              read_line,
  output logic [LINE_BITS-1:0]              work_line,
  output logic [LINE_BITS-1:0]              buffer_line,

  // Sign request fields and response
  output logic [VFY_LEVEL_BITS-1:0]         sign_level,
  output logic [VFY_ADDR_BITS-1:0]          sign_address,
  output logic [NODE_CTR_BITS-1:0]          sign_parent,
  input  logic                              sign_ready,
  input  logic                              sign_valid,
  input  logic [MAC_BITS-1:0]               sign_mac,

  // Metadata writes
  output logic                              write_request,
  output logic [MDP_ADDR_BITS-1:0]          write_address,
  input  logic                              write_grant,

  // Root counters
  output logic                              root_bump,
  output logic [3:0]                        root_index,
  input  logic [NODE_CTR_BITS-1:0]          root_bump_value,
  output logic                              root_unlock,

  // Counter bumps, for walks holding a copy
  output logic                              bumped,
  output logic [KIND_BITS-1:0]              bumped_kind,

  output logic                              started,
  output logic                              failed,
  output logic [PAGE_BITS-1:0]              page,
  output logic                              idle
);

  // ------------------------------------------------------------------------
  // Buffers
  // ------------------------------------------------------------------------
  localparam logic [1:0] BUFFER_FREE    = 2'd0;
  localparam logic [1:0] BUFFER_FILLING = 2'd1;
  localparam logic [1:0] BUFFER_FULL    = 2'd2;
  localparam logic [1:0] BUFFER_ACTIVE  = 2'd3;

  logic [WB_BUFFERS-1:0][1:0]                     buffer_state;
  logic [WB_BUFFERS-1:0][PAGE_BITS-1:0]           buffer_page;
  logic [WB_BUFFERS-1:0][BANK_BITS-1:0]           buffer_bank;
  logic [WB_BUFFERS-1:0][1:0]                     buffer_beats;
  logic [WB_BUFFERS-1:0][1:0][BEAT_BITS-1:0]      buffer_data;
  logic                                           buffer_first;
  logic                                           active_buffer;

  logic                    any_filling;
  logic                    any_free;
  logic                    free_index;
  logic [BANK_BITS-1:0]    filling_bank;
  logic                    filling_index;
  logic [BEAT_BITS-1:0]    beat_data;
  logic                    beat_valid;
  logic                    beat_half;
  logic                    release_buffer;
  logic                    take_buffer;
  logic                    take_index;

  always_comb begin
    any_filling   = 1'b0;
    filling_index = 1'b0;
    any_free      = 1'b0;
    free_index    = 1'b0;
    for (int j = WB_BUFFERS - 1; j >= 0; j--) begin
      if (buffer_state[j] == BUFFER_FILLING) begin
        any_filling   = 1'b1;
        filling_index = j[0];
      end
      if (buffer_state[j] == BUFFER_FREE) begin
        any_free   = 1'b1;
        free_index = j[0];
      end
    end
  end

  for (genvar j = 0; j < WB_BUFFERS; j++) begin : g_search
    assign search_hit[j] = (buffer_state[j] != BUFFER_FREE) && (buffer_page[j] == search_page);
  end

  // Grants: one buffer fills at a time, so one beat mux serves both
  logic [BANKS-1:0]     grant_pick;
  logic [BANK_BITS-1:0] grant_bank;
  logic                 grant_any;
  logic                 grant_now;

  assign grant_now = grant_any && any_free && !any_filling;

  mtu_tree_arbiter #(.REQUESTS(BANKS)) u_grant_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (wb_req_valid),
    .advance     (grant_now),
    .grant       (grant_pick),
    .grant_index (grant_bank),
    .grant_valid (grant_any)
  );

  assign filling_bank = buffer_bank[filling_index];
  assign beat_valid   = any_filling && wb_valid[filling_bank];
  assign beat_half    = wb_beat[filling_bank];
  assign beat_data    = wb_data[filling_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_grant     <= '0;
      buffer_state <= '0;
      buffer_beats <= '0;
      buffer_first <= 1'b0;
      buffer_bank  <= '0;
      buffer_page  <= '0;
    end
    else begin
      wb_grant <= grant_now ? grant_pick : '0;
      if (grant_now) begin
        buffer_state[free_index] <= BUFFER_FILLING;
        buffer_page[free_index]  <= wb_req_page[grant_bank];
        buffer_bank[free_index]  <= grant_bank;
        buffer_beats[free_index] <= '0;
        if (buffer_state[!free_index] == BUFFER_FREE) begin
          buffer_first <= free_index;
        end
      end
      if (beat_valid) begin
        buffer_beats[filling_index][beat_half] <= 1'b1;
        if (buffer_beats[filling_index][!beat_half]) begin
          buffer_state[filling_index] <= BUFFER_FULL;
        end
      end
      if (take_buffer) begin
        buffer_state[take_index] <= BUFFER_ACTIVE;
        if (buffer_state[!take_index] != BUFFER_FREE) begin
          buffer_first <= !take_index;
        end
      end
      if (release_buffer) begin
        buffer_state[active_buffer] <= BUFFER_FREE;
      end
    end
  end

  always_comb begin
    buffer_free = '0;
    if (release_buffer) begin
      buffer_free[active_buffer] = 1'b1;
    end
  end

  // Beat registers, clock gated per half
  for (genvar j = 0; j < WB_BUFFERS; j++) begin : g_buffer
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic half_clock;
      logic half_load;

      assign half_load = beat_valid && (filling_index == j[0]) && (beat_half == h[0]);

      mtu_clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n || half_load),
        .test_enable (scan_mode),
        .gated_clk   (half_clock)
      );

      logic [BEAT_BITS-1:0] half_data;

      always_ff @(posedge half_clock) begin
        half_data <= beat_data;
      end

      assign buffer_data[j][h] = half_data;
    end
  end

  assign buffer_line = {buffer_data[active_buffer][1], buffer_data[active_buffer][0]};

  // ------------------------------------------------------------------------
  // Tree update, one write-back at a time, level by level to the root
  // ------------------------------------------------------------------------
  typedef enum logic [4:0] {
    WB_IDLE         = 5'd0,
    WB_PARENT_START = 5'd1,
    WB_PARENT_WAIT  = 5'd2,
    WB_BUMP_READ    = 5'd3,
    WB_BUMP_LOAD    = 5'd4,
    WB_BUMP         = 5'd5,
    WB_BUMP_WRITE   = 5'd6,
    WB_SIGN         = 5'd7,
    WB_SIGN_LOAD    = 5'd8,
    WB_SIGN_WAIT    = 5'd9,
    WB_CHILD_STORE  = 5'd10,
    WB_WRITE        = 5'd11,
    WB_CHILD_UNLOCK = 5'd12,
    WB_MAC_START    = 5'd13,
    WB_MAC_WAIT     = 5'd14,
    WB_MAC_READ     = 5'd15,
    WB_MAC_LOAD     = 5'd16,
    WB_MAC_PATCH    = 5'd17,
    WB_MAC_STORE    = 5'd18,
    WB_MAC_WRITE    = 5'd19,
    WB_MAC_UNLOCK   = 5'd20,
    WB_NEXT         = 5'd21,
    WB_ABANDON      = 5'd22,
    WB_BUMP_PATCH   = 5'd23
  } wb_state_t;

  wb_state_t                 state;
  logic [LEVEL_BITS-1:0]     level;
  logic [SET_BITS-1:0]       parent_set;
  logic                      parent_way;
  logic [SET_BITS-1:0]       child_set;
  logic                      child_way;
  logic [SET_BITS-1:0]       mac_set;
  logic                      mac_way;
  logic                      l1_zero;
  logic                      leaf_written;
  logic [NODE_CTR_BITS-1:0]  new_counter;
  logic [NODE_CTR_BITS-1:0]  bump_base;
  logic [MAC_BITS-1:0]       leaf_mac;
  logic [KIND_BITS-1:0]      child_kind;
  logic [KIND_BITS-1:0]      parent_kind;
  logic [2:0]                bump_slot;
  logic [KIND_BITS-1:0]      zero_limit;
  logic [NODE_CTR_BITS-1:0]  bumped_counter;
  logic                      drop_parent;

  always_comb begin
    take_index = buffer_first;
    if (buffer_state[buffer_first] != BUFFER_FULL) begin
      take_index = !buffer_first;
    end
  end

  assign take_buffer = (state == WB_IDLE) && ((buffer_state[0] == BUFFER_FULL) || (buffer_state[1] == BUFFER_FULL));

  assign child_kind  = (level == 4'd0) ? KIND_LEAF : KIND_BITS'(level + 4'd1);
  assign parent_kind = KIND_BITS'(level + 4'd2);

  // Level and page hold through a level's step, so the slot and addresses
  // that they select are registered
  logic [VFY_ADDR_BITS-1:0] child_index;
  logic [VFY_ADDR_BITS-1:0] mac_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bump_slot   <= '0;
      child_index <= '0;
      mac_index   <= '0;
    end
    else begin
      bump_slot   <= line_slot(parent_kind, page[23:0]);
      child_index <= line_index(child_kind, page);
      mac_index   <= line_index(KIND_LEAF_MAC, page);
    end
  end

  assign sign_level   = level;
  assign sign_address = child_index;
  assign sign_parent  = new_counter;

  assign walk_page   = page;
  assign walk_start  = (state == WB_PARENT_START) && (level != 4'd8) || (state == WB_MAC_START);
  assign walk_target = (state == WB_MAC_START) ? KIND_LEAF_MAC : parent_kind;
  // Nodes up to zero_limit were found never written, so they need no probe
  assign walk_zero   = (state == WB_MAC_START) ? l1_zero : (parent_kind <= zero_limit);

  assign root_index  = page[PAGE_BITS-1 -: 4];
  assign bumped      = (state == WB_BUMP) || root_bump;
  assign bumped_kind = child_kind;
  assign root_bump   = (state == WB_PARENT_START) && (level == 4'd8);

  // Operations on the node cache
  always_comb begin
    op_valid = 1'b1;
    op_type  = WB_OP_READ;
    op_set   = child_set;
    op_way   = child_way;
    case (state)
      WB_BUMP_READ: begin
        op_set = parent_set;
        op_way = parent_way;
      end
      WB_BUMP_WRITE: begin
        op_type = WB_OP_WRITE;
        op_set  = parent_set;
        op_way  = parent_way;
      end
      WB_SIGN: begin
        op_type  = (level == 4'd0) ? WB_OP_SIGN_BUFFER : WB_OP_SIGN_LINE;
        op_valid = sign_ready;
      end
      WB_CHILD_STORE: begin
        op_type = WB_OP_WRITE;
      end
      WB_CHILD_UNLOCK: begin
        op_type = WB_OP_UNLOCK;
      end
      WB_MAC_READ: begin
        op_set = mac_set;
        op_way = mac_way;
      end
      WB_MAC_STORE: begin
        op_type = WB_OP_WRITE;
        op_set  = mac_set;
        op_way  = mac_way;
      end
      WB_MAC_UNLOCK: begin
        op_type = WB_OP_UNLOCK;
        op_set  = mac_set;
        op_way  = mac_way;
      end
      WB_ABANDON: begin
        op_type  = WB_OP_DROP;
        op_valid = (level != 4'd0) || drop_parent;
        if (drop_parent) begin
          op_set = parent_set;
          op_way = parent_way;
        end
      end
      default: begin
        op_valid = 1'b0;
      end
    endcase
  end

  // Metadata writes
  assign write_request = (state == WB_WRITE) || (state == WB_MAC_WRITE);
  always_comb begin
    if (state == WB_MAC_WRITE) begin
      write_address = {KIND_LEAF_MAC, mac_index};
    end
    else begin
      write_address = {child_kind, child_index};
    end
  end

  assign release_buffer = ((state == WB_WRITE) && (level == 4'd0) && write_grant)
                       || ((state == WB_ABANDON) && !leaf_written);
  assign root_unlock    = (state == WB_NEXT) && (level == 4'd8);
  assign drop_parent    = (level == 4'd0) && leaf_written;
  assign failed         = (state == WB_ABANDON) && (op_grant || !op_valid);
  assign started        = take_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= WB_IDLE;
      level         <= '0;
      page          <= '0;
      active_buffer <= 1'b0;
      parent_set    <= '0;
      parent_way    <= 1'b0;
      child_set     <= '0;
      child_way     <= 1'b0;
      mac_set       <= '0;
      mac_way       <= 1'b0;
      l1_zero       <= 1'b0;
      zero_limit    <= KIND_LEAF;
      leaf_written  <= 1'b0;
      new_counter   <= '0;
      bump_base     <= '0;
      leaf_mac      <= '0;
    end
    else begin
      case (state)
        WB_IDLE: begin
          if (take_buffer) begin
            state         <= WB_PARENT_START;
            level         <= '0;
            active_buffer <= take_index;
            page          <= buffer_page[take_index];
            leaf_written  <= 1'b0;
            zero_limit    <= KIND_LEAF;
          end
        end
        WB_PARENT_START: begin
          if (level == 4'd8) begin
            new_counter <= root_bump_value;
            state       <= WB_SIGN;
          end
          else begin
            state <= WB_PARENT_WAIT;
          end
        end
        WB_PARENT_WAIT: begin
          if (walk_done) begin
            parent_set <= walk_set;
            parent_way <= walk_way;
            if (walk_zero_kind > zero_limit) begin
              zero_limit <= walk_zero_kind;
            end
            state      <= walk_error ? WB_ABANDON : WB_BUMP_READ;
          end
        end
        WB_BUMP_READ: begin
          if (op_grant) begin
            state <= WB_BUMP_LOAD;
          end
        end
        WB_BUMP_LOAD: begin
          if (op_done) begin
            l1_zero   <= (read_line[NODE_MAC_LSB-1:0] == '0);
            bump_base <= line_counter(read_line, bump_slot);
            state     <= WB_BUMP;
          end
        end
        WB_BUMP: begin
          new_counter <= bumped_counter;
          state       <= WB_BUMP_PATCH;
        end
        WB_BUMP_PATCH: begin
          state <= WB_BUMP_WRITE;
        end
        WB_BUMP_WRITE: begin
          if (op_grant) begin
            state <= WB_SIGN;
          end
        end
        WB_SIGN: begin
          if (op_grant) begin
            state <= WB_SIGN_LOAD;
          end
        end
        WB_SIGN_LOAD: begin
          if (op_done) begin
            state <= WB_SIGN_WAIT;
          end
        end
        WB_SIGN_WAIT: begin
          if (sign_valid) begin
            leaf_mac <= sign_mac;
            state    <= (level == 4'd0) ? WB_WRITE : WB_CHILD_STORE;
          end
        end
        WB_CHILD_STORE: begin
          if (op_grant) begin
            state <= WB_WRITE;
          end
        end
        WB_WRITE: begin
          if (write_grant) begin
            if (level == 4'd0) begin
              leaf_written <= 1'b1;
              state        <= WB_MAC_START;
            end
            else begin
              state <= WB_CHILD_UNLOCK;
            end
          end
        end
        WB_CHILD_UNLOCK: begin
          if (op_grant) begin
            state <= WB_NEXT;
          end
        end
        WB_MAC_START: begin
          state <= WB_MAC_WAIT;
        end
        WB_MAC_WAIT: begin
          if (walk_done) begin
            mac_set <= walk_set;
            mac_way <= walk_way;
            state   <= walk_error ? WB_ABANDON : WB_MAC_READ;
          end
        end
        WB_MAC_READ: begin
          if (op_grant) begin
            state <= WB_MAC_LOAD;
          end
        end
        WB_MAC_LOAD: begin
          if (op_done) begin
            state <= WB_MAC_PATCH;
          end
        end
        WB_MAC_PATCH: begin
          state <= WB_MAC_STORE;
        end
        WB_MAC_STORE: begin
          if (op_grant) begin
            state <= WB_MAC_WRITE;
          end
        end
        WB_MAC_WRITE: begin
          if (write_grant) begin
            state <= WB_MAC_UNLOCK;
          end
        end
        WB_MAC_UNLOCK: begin
          if (op_grant) begin
            state <= WB_NEXT;
          end
        end
        WB_NEXT: begin
          if (level == 4'd8) begin
            state <= WB_IDLE;
          end
          else begin
            child_set <= parent_set;
            child_way <= parent_way;
            level     <= level + 4'd1;
            state     <= WB_PARENT_START;
          end
        end
        WB_ABANDON: begin
          if (op_grant || !op_valid) begin
            state <= WB_IDLE;
          end
        end
        default: begin
          state <= WB_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Work line: the line being bumped, signed and written
  // ------------------------------------------------------------------------
  logic                     work_load;
  logic [LINE_BITS-1:0]     work_next;
  logic                     work_clock;

  assign bumped_counter = bump_base + 1'b1;

  always_comb begin
    work_load = 1'b0;
    work_next = work_line;
    if (op_done && (op_done_type == WB_OP_SIGN_BUFFER)) begin
      work_load = 1'b1;
      work_next = buffer_line;
    end
    else if (op_done && ((op_done_type == WB_OP_READ) || (op_done_type == WB_OP_SIGN_LINE))) begin
      work_load = 1'b1;
      work_next = read_line;
    end
    else if (state == WB_BUMP_PATCH) begin
      work_load = 1'b1;
      for (int c = 0; c < NODE_ARITY; c++) begin
        if (bump_slot == 3'(c)) begin
          work_next[c*NODE_CTR_BITS +: NODE_CTR_BITS] = new_counter;
        end
      end
    end
    else if ((state == WB_SIGN_WAIT) && sign_valid && (level != 4'd0)) begin
      work_load = 1'b1;
      work_next[NODE_MAC_LSB +: MAC_BITS] = sign_mac;
    end
    else if (state == WB_MAC_PATCH) begin
      work_load = 1'b1;
      for (int c = 0; c < NODE_ARITY; c++) begin
        if (page[2:0] == 3'(c)) begin
          work_next[c*MAC_BITS +: MAC_BITS] = leaf_mac;
        end
      end
    end
  end

  mtu_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (!rst_n || work_load),
    .test_enable (scan_mode),
    .gated_clk   (work_clock)
  );

  always_ff @(posedge work_clock) begin
    work_line <= work_next;
  end

  assign idle = (state == WB_IDLE) && (buffer_state[0] == BUFFER_FREE) && (buffer_state[1] == BUFFER_FREE);

endmodule
