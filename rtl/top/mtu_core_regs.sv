// ============================================================================
// mtu_core_regs.sv
// Register file and core half of the register crossing
// ============================================================================

module mtu_core_regs
  import mtu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Crossing from the APB domain
  input  logic                          cross_request,
  input  logic                          cross_write,
  input  logic [9:0]                    cross_address,
  input  logic [31:0]                   cross_write_data,
  output logic                          core_acknowledge,
  output logic [31:0]                   core_read_data,
  output logic                          core_error,
  output logic                          core_irq,

  // Start-up
  input  logic [BANKS-1:0]              bank_ready,
  output logic                          init_done,

  // Bank configuration
  output logic                          cfg_enable,
  output logic                          cfg_kid_inval_valid,
  output logic                          cfg_kid_inval_all,
  output logic [PAGE_BITS-1:0]          cfg_kid_inval_page,
  input  logic [BANKS-1:0]              bank_kid_inval_done,
  output logic                          cfg_drop_valid,
  input  logic [BANKS-1:0]              bank_drop_done,
  input  logic [BANKS-1:0]              bank_idle,

  // Tree unit
  output logic                          root_write_valid,
  output logic [3:0]                    root_write_index,
  output logic [NODE_CTR_BITS-1:0]      root_write_data,
  output logic [3:0]                    root_read_index,
  input  logic [NODE_CTR_BITS-1:0]      root_read_data,
  input  logic                          tree_idle,
  input  logic                          event_integrity,
  input  logic [PAGE_BITS-1:0]          event_integrity_leaf,
  input  logic                          event_walk,

  // Responses sent, index 0 read and 1 write
  input  logic [1:0]                    sent,
  input  logic [1:0]                    sent_integrity,
  input  logic [1:0]                    sent_retry
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [9:0]  WORD_ID         = 10'h000;
  localparam logic [9:0]  WORD_CTRL       = 10'h001;
  localparam logic [9:0]  WORD_STATUS     = 10'h002;
  localparam logic [9:0]  WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0]  WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0]  WORD_ERROR_LEAF = 10'h005;
  localparam logic [9:0]  WORD_KID_PAGE   = 10'h006;
  localparam logic [9:0]  WORD_KID_CMD    = 10'h007;
  localparam logic [9:0]  WORD_LOOKUPS    = 10'h008;
  localparam logic [9:0]  WORD_MISSES     = 10'h009;
  localparam logic [9:0]  WORD_ERRORS     = 10'h00A;
  localparam logic [9:0]  WORD_RETRIES    = 10'h00B;
  localparam logic [4:0]  ROOT_BLOCK      = 5'b00010;
  localparam logic [31:0] ID_VALUE        = 32'h4D54_5501;

  // Statistics counters, in register order from LOOKUPS
  localparam int          COUNTERS        = 4;

  // Crossing
  logic                       request;
  logic                       start;
  logic [1:0]                 step_q;
  logic                       ack_owed_q;
  logic                       access_write_q;
  logic [9:0]                 access_address_q;
  logic [31:0]                access_data_q;

  // Decode
  logic                       execute;
  logic                       is_root;
  logic                       root_high;
  logic                       access_error;
  logic                       write_effect;
  logic [31:0]                local_value;
  logic [31:0]                local_value_q;
  logic [NODE_CTR_BITS-1:0]   root_value_q;
  logic [31:0]                read_value;

  // Registers
  logic                       irq_status_q;
  logic                       irq_enable_q;
  logic [PAGE_BITS-1:0]       error_leaf_q;
  logic [PAGE_BITS-1:0]       kid_page_q;
  logic                       kid_busy_q;
  logic [BANKS-1:0]           kid_done_q;
  logic [COUNTERS-1:0][1:0]   count_step;
  logic [COUNTERS-1:0][15:0]  count_low_q;
  logic [COUNTERS-1:0][15:0]  count_high_q;
  logic [COUNTERS-1:0]        count_carry_q;
  logic [COUNTERS-1:0][31:0]  count_value;
  logic                       root_low_valid_q;
  logic [3:0]                 root_low_index_q;
  logic [31:0]                root_low_data_q;

  // New tree
  logic                       drop_start;
  logic                       drop_busy_q;
  logic [BANKS-1:0]           drop_done_q;
  logic                       tree_fresh_q;

  // Start-up and tree inputs
  logic [BANKS-1:0]           bank_ready_q;
  logic                       tree_started_q;
  logic                       tree_idle_q;
  logic [BANKS-1:0]           bank_idle_q;
  logic                       unit_idle_q;
  logic                       event_integrity_q;
  logic [PAGE_BITS-1:0]       event_integrity_leaf_q;
  logic                       event_walk_q;

  // --------------------------------------------------------------------------
  // Start-up
  // --------------------------------------------------------------------------
  // The tree's sweep is shorter than the banks', but its first idle cycle is
  // waited for as well so that the order of the two sweeps does not matter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ready_q   <= '0;
      tree_started_q <= 1'b0;
      tree_idle_q    <= 1'b0;
      init_done      <= 1'b0;
    end
    else begin
      bank_ready_q   <= bank_ready;
      tree_idle_q    <= tree_idle;
      tree_started_q <= tree_started_q | tree_idle_q;
      init_done      <= &bank_ready_q & tree_started_q;
    end
  end

  // --------------------------------------------------------------------------
  // Unit idle
  // --------------------------------------------------------------------------
  // Seen two cycles late. Root writes need CTRL.enable at 0, and with it at 0
  // no walk, fill or write-back starts, so idle cannot end in between.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_idle_q <= '0;
      unit_idle_q <= 1'b0;
    end
    else begin
      bank_idle_q <= bank_idle;
      unit_idle_q <= tree_idle_q & (&bank_idle_q);
    end
  end

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------
  mtu_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cross_request),
    .sync_out (request)
  );

  // Step 1 copies the held request, step 2 registers the read data, step 3
  // executes it and raises the acknowledge. The acknowledge falls once the
  // request has fallen, so each request is executed exactly once.
  //
  // A root write that starts a drop owes its acknowledge until the drop has
  // ended. If an APB reset drops the request meanwhile, the acknowledge is
  // not raised, since it would answer the next request.
  assign start = (step_q == 2'd0) && request && !core_acknowledge && !ack_owed_q && !drop_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q           <= '0;
      core_acknowledge <= 1'b0;
      ack_owed_q       <= 1'b0;
    end
    else begin
      if (step_q == 2'd0) begin
        if (ack_owed_q) begin
          if (!request) begin
            ack_owed_q <= 1'b0;
          end
          else if (!drop_busy_q) begin
            ack_owed_q       <= 1'b0;
            core_acknowledge <= 1'b1;
          end
        end
        else if (start) begin
          step_q <= 2'd1;
        end
        else if (!request) begin
          core_acknowledge <= 1'b0;
        end
      end
      else if (step_q == 2'd3) begin
        step_q           <= 2'd0;
        core_acknowledge <= !drop_start;
        ack_owed_q       <= drop_start;
      end
      else begin
        step_q <= step_q + 2'd1;
      end
    end
  end

  // The held request is stable from before the synchronised request rises
  always_ff @(posedge clk) begin
    if (start) begin
      access_write_q   <= cross_write;
      access_address_q <= cross_address;
      access_data_q    <= cross_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  assign execute   = step_q == 2'd3;
  assign is_root   = access_address_q[9:5] == ROOT_BLOCK;
  assign root_high = access_address_q[0];

  assign root_read_index = access_address_q[4:1];

  always_comb begin
    access_error = 1'b0;
    if (!init_done) begin
      access_error = 1'b1;
    end
    else if (access_write_q && is_root && (cfg_enable || !unit_idle_q)) begin
      access_error = 1'b1;
    end
    else if (access_write_q && access_address_q == WORD_KID_CMD && kid_busy_q) begin
      access_error = 1'b1;
    end
  end

  assign write_effect = execute & access_write_q & ~access_error;

  // Read data in two stages, the root counter and the local register at
  // step 2 and the choice between them at step 3
  always_comb begin
    local_value = '0;
    case (access_address_q)
      WORD_ID:         local_value = ID_VALUE;
      WORD_CTRL:       local_value[0] = cfg_enable;
      WORD_STATUS:     local_value[2:0] = {kid_busy_q, unit_idle_q, init_done};
      WORD_IRQ_STATUS: local_value[0] = irq_status_q;
      WORD_IRQ_ENABLE: local_value[0] = irq_enable_q;
      WORD_ERROR_LEAF: local_value[PAGE_BITS-1:0] = error_leaf_q;
      WORD_KID_PAGE:   local_value[PAGE_BITS-1:0] = kid_page_q;
      WORD_LOOKUPS:    local_value = count_value[0];
      WORD_MISSES:     local_value = count_value[1];
      WORD_ERRORS:     local_value = count_value[2];
      WORD_RETRIES:    local_value = count_value[3];
      default:         local_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (step_q == 2'd2) begin
      local_value_q <= local_value;
      root_value_q  <= root_read_data;
    end
  end

  always_comb begin
    read_value = local_value_q;
    if (is_root) begin
      if (root_high) begin
        read_value = '0;
        read_value[NODE_CTR_BITS-33:0] = root_value_q[NODE_CTR_BITS-1:32];
      end
      else begin
        read_value = root_value_q[31:0];
      end
    end
  end

  // Read data and error stay unreset, so a core reset can't change them while
  // the APB side samples them
  always_ff @(posedge clk) begin
    if (execute) begin
      core_error     <= access_error;
      core_read_data <= access_write_q ? '0 : read_value;
    end
  end

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable   <= 1'b0;
      irq_enable_q <= 1'b0;
      kid_page_q   <= '0;
    end
    else if (write_effect) begin
      if (access_address_q == WORD_CTRL) begin
        cfg_enable <= access_data_q[0];
      end
      if (access_address_q == WORD_IRQ_ENABLE) begin
        irq_enable_q <= access_data_q[0];
      end
      if (access_address_q == WORD_KID_PAGE) begin
        kid_page_q <= access_data_q[PAGE_BITS-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Integrity interrupt
  // --------------------------------------------------------------------------
  // A new error wins over a clear written in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_integrity_q      <= 1'b0;
      event_integrity_leaf_q <= '0;
      irq_status_q           <= 1'b0;
      error_leaf_q           <= '0;
      core_irq               <= 1'b0;
    end
    else begin
      event_integrity_q      <= event_integrity;
      event_integrity_leaf_q <= event_integrity_leaf;
      if (event_integrity_q) begin
        irq_status_q <= 1'b1;
        error_leaf_q <= event_integrity_leaf_q;
      end
      else if (write_effect && access_address_q == WORD_IRQ_STATUS && access_data_q[0]) begin
        irq_status_q <= 1'b0;
      end
      core_irq <= irq_status_q & irq_enable_q;
    end
  end

  // --------------------------------------------------------------------------
  // Key invalidation
  // --------------------------------------------------------------------------
  // The command goes to all four banks at once and is finished when every
  // bank has reported done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_kid_inval_valid <= 1'b0;
      cfg_kid_inval_all   <= 1'b0;
      kid_busy_q          <= 1'b0;
      kid_done_q          <= '0;
    end
    else begin
      cfg_kid_inval_valid <= 1'b0;
      if (write_effect && access_address_q == WORD_KID_CMD && |access_data_q[1:0]) begin
        cfg_kid_inval_valid <= 1'b1;
        cfg_kid_inval_all   <= access_data_q[1];
        kid_busy_q          <= 1'b1;
        kid_done_q          <= '0;
      end
      else if (kid_busy_q) begin
        kid_done_q <= kid_done_q | bank_kid_inval_done;
        if (&kid_done_q) begin
          kid_busy_q <= 1'b0;
        end
      end
    end
  end

  assign cfg_kid_inval_page = kid_page_q;

  // --------------------------------------------------------------------------
  // New tree
  // --------------------------------------------------------------------------
  // The last of the 16 roots written since CTRL.enable was 1 starts a new
  // tree: every bank drops its counter and key entries without write-back.
  // Fewer root writes change the roots of the tree that is there. From the
  // end of the drop until CTRL.enable is set the banks hold nothing of a
  // tree, so later root writes drop nothing. A core reset leaves them in the
  // same state.
  logic [15:0] roots_written_q;
  logic [15:0] roots_written;

  assign roots_written = roots_written_q
                       | ((write_effect && is_root && root_high) ? (16'd1 << root_read_index) : 16'd0);
  assign drop_start    = write_effect & is_root & root_high & (&roots_written) & ~tree_fresh_q;

  always_ff @(posedge clk) begin
    if (!rst_n || cfg_enable || drop_start) begin
      roots_written_q <= '0;
    end
    else begin
      roots_written_q <= roots_written;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_drop_valid <= 1'b0;
      drop_busy_q    <= 1'b0;
      drop_done_q    <= '0;
      tree_fresh_q   <= 1'b1;
    end
    else begin
      cfg_drop_valid <= drop_start;
      if (drop_start) begin
        drop_busy_q <= 1'b1;
        drop_done_q <= '0;
      end
      else if (drop_busy_q) begin
        drop_done_q <= drop_done_q | bank_drop_done;
        if (&drop_done_q) begin
          drop_busy_q  <= 1'b0;
          tree_fresh_q <= 1'b1;
        end
      end
      if (cfg_enable) begin
        tree_fresh_q <= 1'b0;
      end
    end
  end

  // Root writes only into an idle, disabled unit, and no access while a drop
  // is under way
  always_ff @(posedge clk) begin
    if (rst_n && write_effect && is_root) begin
      assert (!cfg_enable && tree_idle && (&bank_idle));
    end
    if (rst_n && execute) begin
      assert (!drop_busy_q);
    end
  end

  // --------------------------------------------------------------------------
  // Root counters
  // --------------------------------------------------------------------------
  // A ROOT_LO write is held here until the ROOT_HI write of the same root,
  // which writes both halves in one step. A ROOT_HI write without it keeps
  // the root's low half. A later ROOT_LO write of another root replaces the
  // held one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_low_valid_q <= 1'b0;
      root_low_index_q <= '0;
      root_low_data_q  <= '0;
      root_write_valid <= 1'b0;
      root_write_index <= '0;
      root_write_data  <= '0;
    end
    else begin
      root_write_valid <= 1'b0;
      if (write_effect && is_root) begin
        if (!root_high) begin
          root_low_valid_q <= 1'b1;
          root_low_index_q <= root_read_index;
          root_low_data_q  <= access_data_q;
        end
        else begin
          root_write_valid <= 1'b1;
          root_write_index <= root_read_index;
          root_write_data[NODE_CTR_BITS-1:32] <= access_data_q[NODE_CTR_BITS-33:0];
          if (root_low_valid_q && root_low_index_q == root_read_index) begin
            root_low_valid_q      <= 1'b0;
            root_write_data[31:0] <= root_low_data_q;
          end
          else begin
            root_write_data[31:0] <= root_value_q[31:0];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Statistics counters
  // --------------------------------------------------------------------------
  // The halves of each counter carry through a register, so that no 32-bit
  // carry chain has to settle in one cycle. A read adds the carry in flight.
  assign count_step[0] = 2'(sent[0]) + 2'(sent[1]);
  assign count_step[1] = 2'(event_walk_q);
  assign count_step[2] = 2'(sent_integrity[0]) + 2'(sent_integrity[1]);
  assign count_step[3] = 2'(sent_retry[0]) + 2'(sent_retry[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_walk_q  <= 1'b0;
      count_low_q   <= '0;
      count_high_q  <= '0;
      count_carry_q <= '0;
    end
    else begin
      event_walk_q <= event_walk;
      for (int c = 0; c < COUNTERS; c++) begin
        {count_carry_q[c], count_low_q[c]} <= 17'(count_low_q[c]) + 17'(count_step[c]);
        count_high_q[c] <= count_high_q[c] + 16'(count_carry_q[c]);
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      count_value[c] = {count_high_q[c] + 16'(count_carry_q[c]), count_low_q[c]};
    end
  end

endmodule
