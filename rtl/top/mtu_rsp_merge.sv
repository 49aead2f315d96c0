// ============================================================================
// mtu_rsp_merge.sv
// Response slots and merge of four banks onto two ports
// ============================================================================

// A fixed response (a conflict-free hit) holds no bank credit and has the
// port first. One that finds the port closed waits in the port's fixed
// buffer. A delayed response holds a credit and waits in a slot of its bank.
// The port ready loads only the output and skid registers, so that its input
// delay leaves room for the fan-out.
module mtu_rsp_merge
  import mtu_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_mode,

  // Bank responses
  input  logic [BANKS-1:0]                               bank_valid,
  input  logic [BANKS-1:0]                               bank_write,
  input  logic [BANKS-1:0]                               bank_fixed,
  input  logic [BANKS-1:0][TAG_BITS-1:0]                 bank_tag,
  input  logic [BANKS-1:0][KEY_SLOT_BITS-1:0]            bank_key_slot,
  input  logic [BANKS-1:0][MAJOR_BITS-1:0]               bank_major,
  input  logic [BANKS-1:0][MINOR_BITS-1:0]               bank_minor,
  input  logic [BANKS-1:0][STATUS_BITS-1:0]              bank_status,
  input  logic [BANKS-1:0]                               bank_reencrypt,
  output logic [BANKS-1:0]                               bank_credit,

  // CXL response ports, index 0 read and 1 write
  output logic [1:0]                                     rsp_valid,
  input  logic [1:0]                                     rsp_ready,
  output logic [1:0][TAG_BITS-1:0]                       rsp_tag,
  output logic [1:0][KEY_SLOT_BITS-1:0]                  rsp_key_slot,
  output logic [1:0][MAJOR_BITS-1:0]                     rsp_major,
  output logic [1:0][MINOR_BITS-1:0]                     rsp_minor,
  output logic [1:0][STATUS_BITS-1:0]                    rsp_status,
  output logic [1:0]                                     rsp_reencrypt,

  // Port can take a fixed response, to the crossbar
  output logic [1:0]                                     fresh_ok,

  // Responses sent, for the statistics counters
  output logic [1:0]                                     sent,
  output logic [1:0]                                     sent_integrity,
  output logic [1:0]                                     sent_retry
);

  localparam int PORTS        = 2;
  localparam int SLOTS        = BANK_RSP_CREDITS;
  localparam int CREDIT_BITS  = $clog2(BANK_RSP_CREDITS + 1);
  localparam int FIELD_BITS   = TAG_BITS + KEY_SLOT_BITS + MAJOR_BITS + MINOR_BITS + STATUS_BITS + 1;
  localparam int HOLD_DEPTH   = 6;
  localparam int HOLD_INDEX   = $clog2(HOLD_DEPTH);
  localparam int HOLD_COUNT   = $clog2(HOLD_DEPTH + 1);
  localparam int STARVE_BITS  = 8;
  localparam int STARVE_LIMIT = (1 << STARVE_BITS) - 1;

  // Bank response fields, {tag, key slot, major, minor, status, reencrypt}
  logic [BANKS-1:0][FIELD_BITS-1:0]                  bank_fields;

  // Slots
  logic [BANKS-1:0][SLOTS-1:0]                       slot_valid_q;
  logic [BANKS-1:0][SLOTS-1:0]                       slot_write_q;
  logic [BANKS-1:0][SLOTS-1:0][FIELD_BITS-1:0]       slot_fields_q;
  logic [BANKS-1:0][SLOTS-1:0][SLOTS-1:0]            slot_older_q;
  logic [BANKS-1:0][SLOTS-1:0]                       slot_free;
  logic [BANKS-1:0][SLOTS-1:0]                       slot_take;
  logic [BANKS-1:0]                                  slot_store;

  // Credits
  logic [BANKS-1:0][PORTS-1:0]                       freed_q;
  logic [BANKS-1:0][CREDIT_BITS-1:0]                 credits_owed_q;
  logic [BANKS-1:0][CREDIT_BITS-1:0]                 credits_due;

  // Delayed head per port
  logic [PORTS-1:0][BANKS-1:0][SLOTS-1:0]            waiting;
  logic [PORTS-1:0][BANKS-1:0][SLOTS-1:0]            candidate;
  logic [PORTS-1:0][BANKS-1:0]                       bank_has;
  logic [PORTS-1:0][BANK_BITS-1:0]                   pointer_q;
  logic [PORTS-1:0][BANK_BITS-1:0]                   chosen_bank;
  logic [PORTS-1:0]                                  slot_any;
  logic [PORTS-1:0]                                  pick;
  logic [PORTS-1:0]                                  pick_valid_q;
  logic [PORTS-1:0][BANKS-1:0][SLOTS-1:0]            pick_q;
  logic [PORTS-1:0][FIELD_BITS-1:0]                  pick_fields;
  logic [PORTS-1:0]                                  head_valid_q;
  logic [PORTS-1:0][FIELD_BITS-1:0]                  head_fields_q;
  logic [PORTS-1:0]                                  head_load;

  // Fixed arrivals and the fixed buffer
  logic [PORTS-1:0]                                  arrival;
  logic [PORTS-1:0][FIELD_BITS-1:0]                  arrival_fields;
  logic [PORTS-1:0][HOLD_DEPTH-1:0][FIELD_BITS-1:0]  hold_fields_q;
  logic [PORTS-1:0][FIELD_BITS-1:0]                  hold_fields;
  logic [PORTS-1:0][HOLD_INDEX-1:0]                  hold_read_q;
  logic [PORTS-1:0][HOLD_INDEX-1:0]                  hold_write_q;
  logic [PORTS-1:0][HOLD_COUNT-1:0]                  hold_count_q;
  logic [PORTS-1:0]                                  hold_any;
  logic [PORTS-1:0]                                  hold_push;

  // Port choice
  logic [PORTS-1:0]                                  open;
  logic [PORTS-1:0]                                  use_hold;
  logic [PORTS-1:0]                                  use_arrival;
  logic [PORTS-1:0]                                  use_head;
  logic [PORTS-1:0]                                  offer;
  logic [PORTS-1:0][FIELD_BITS-1:0]                  offer_fields;
  logic [PORTS-1:0][STARVE_BITS-1:0]                 starve_q;

  // Skid and output registers
  logic [PORTS-1:0]                                  skid_valid_q;
  logic [PORTS-1:0][FIELD_BITS-1:0]                  skid_fields_q;
  logic [PORTS-1:0]                                  out_valid_q;
  logic [PORTS-1:0][FIELD_BITS-1:0]                  out_fields_q;
  logic [PORTS-1:0]                                  out_free;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_fields[b] = {bank_tag[b], bank_key_slot[b], bank_major[b], bank_minor[b], bank_status[b], bank_reencrypt[b]};
    end
  end

  // --------------------------------------------------------------------------
  // Slot store
  // --------------------------------------------------------------------------
  // A delayed response always finds a free slot, which its credit guarantees
  assign slot_store = bank_valid & ~bank_fixed;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic found;
      found        = 1'b0;
      slot_free[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (!slot_valid_q[b][s] && !found) begin
          slot_free[b][s] = slot_store[b];
          found           = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      slot_older_q <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        slot_valid_q[b] <= (slot_valid_q[b] & ~slot_take[b]) | slot_free[b];
        for (int s = 0; s < SLOTS; s++) begin
          for (int t = 0; t < SLOTS; t++) begin
            if (slot_free[b][s]) begin
              slot_older_q[b][t][s] <= (t != s);
            end
            else if (slot_free[b][t]) begin
              slot_older_q[b][t][s] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // Slot contents are read only while valid
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_free[b][s]) begin
          slot_write_q[b][s]  <= bank_write[b];
          slot_fields_q[b][s] <= bank_fields[b];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Oldest waiting response per port and bank
  // --------------------------------------------------------------------------
  // A picked slot stays valid until it moves to the head, so that a new
  // response can't overwrite it, but it no longer waits.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SLOTS; s++) begin
          waiting[p][b][s] = slot_valid_q[b][s] & (slot_write_q[b][s] == 1'(p)) & ~(pick_valid_q[p] & pick_q[p][b][s]);
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SLOTS; s++) begin
          candidate[p][b][s] = waiting[p][b][s];
          for (int t = 0; t < SLOTS; t++) begin
            if (waiting[p][b][t] && slot_older_q[b][t][s]) begin
              candidate[p][b][s] = 1'b0;
            end
          end
        end
        bank_has[p][b] = |candidate[p][b];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank choice, round robin
  // --------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [BANK_BITS-1:0] bank;
      chosen_bank[p] = '0;
      slot_any[p]    = 1'b0;
      for (int k = 0; k < BANKS; k++) begin
        bank = pointer_q[p] + BANK_BITS'(k);
        if (bank_has[p][bank] && !slot_any[p]) begin
          chosen_bank[p] = bank;
          slot_any[p]    = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pick_fields[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (pick_q[p][b][s]) begin
            pick_fields[p] = pick_fields[p] | slot_fields_q[b][s];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fixed arrivals
  // --------------------------------------------------------------------------
  // A port accepts one request a cycle and a fixed response comes a set time
  // after its request, so at most one arrives per port and cycle.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      arrival[p]        = 1'b0;
      arrival_fields[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_valid[b] && bank_fixed[b] && bank_write[b] == 1'(p)) begin
          arrival[p]        = 1'b1;
          arrival_fields[p] = arrival_fields[p] | bank_fields[b];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port choice
  // --------------------------------------------------------------------------
  // Fixed buffer first, then a fixed arrival, then the delayed head
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      open[p]        = ~skid_valid_q[p];
      hold_any[p]    = hold_count_q[p] != '0;
      use_hold[p]    = open[p] & hold_any[p];
      use_arrival[p] = open[p] & ~hold_any[p] & arrival[p];
      use_head[p]    = open[p] & ~hold_any[p] & ~arrival[p] & head_valid_q[p];
      offer[p]       = use_hold[p] | use_arrival[p] | use_head[p];
      hold_push[p]   = arrival[p] & ~use_arrival[p];
      head_load[p]   = pick_valid_q[p] & (~head_valid_q[p] | use_head[p]);
      pick[p]        = slot_any[p] & (~pick_valid_q[p] | head_load[p]);
      hold_fields[p] = '0;
      for (int e = 0; e < HOLD_DEPTH; e++) begin
        if (hold_read_q[p] == HOLD_INDEX'(e)) begin
          hold_fields[p] = hold_fields_q[p][e];
        end
      end
      if (use_hold[p]) begin
        offer_fields[p] = hold_fields[p];
      end
      else if (use_arrival[p]) begin
        offer_fields[p] = arrival_fields[p];
      end
      else begin
        offer_fields[p] = head_fields_q[p];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fixed buffer
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_read_q  <= '0;
      hold_write_q <= '0;
      hold_count_q <= '0;
    end
    else begin
      for (int p = 0; p < PORTS; p++) begin
        if (use_hold[p]) begin
          hold_read_q[p] <= (hold_read_q[p] == HOLD_INDEX'(HOLD_DEPTH - 1)) ? '0 : hold_read_q[p] + 1'b1;
        end
        if (hold_push[p]) begin
          hold_write_q[p] <= (hold_write_q[p] == HOLD_INDEX'(HOLD_DEPTH - 1)) ? '0 : hold_write_q[p] + 1'b1;
        end
        hold_count_q[p] <= hold_count_q[p] + HOLD_COUNT'(hold_push[p]) - HOLD_COUNT'(use_hold[p]);
      end
    end
  end

  // Every arrival is written at the write index, which only moves on when it
  // is held. The buffer is never full when one arrives.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < HOLD_DEPTH; e++) begin
        if (arrival[p] && hold_write_q[p] == HOLD_INDEX'(e)) begin
          hold_fields_q[p][e] <= arrival_fields[p];
        end
      end
    end
  end

  // An arrival at a full buffer would mean that fresh_ok let too many
  // requests through
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        assert (!arrival[p] || 32'(hold_count_q[p]) < HOLD_DEPTH);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Delayed head
  // --------------------------------------------------------------------------
  // A slot is picked in one cycle and read into the head in a later one, so
  // that the choice and the wide read are timed apart.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_take[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (head_load[p]) begin
          slot_take[b] = slot_take[b] | pick_q[p][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= '0;
      pick_q       <= '0;
      head_valid_q <= '0;
      pointer_q    <= '0;
    end
    else begin
      for (int p = 0; p < PORTS; p++) begin
        pick_valid_q[p] <= pick[p] | (pick_valid_q[p] & ~head_load[p]);
        head_valid_q[p] <= head_load[p] | (head_valid_q[p] & ~use_head[p]);
        if (pick[p]) begin
          pointer_q[p] <= chosen_bank[p] + 1'b1;
          for (int b = 0; b < BANKS; b++) begin
            pick_q[p][b] <= (chosen_bank[p] == BANK_BITS'(b)) ? candidate[p][b] : '0;
          end
        end
      end
    end
  end

  // The wide head and skid registers have clock gates, so that their load
  // decisions drive one enable pin each
  for (genvar p = 0; p < PORTS; p++) begin : g_head
    logic                   head_clk;
    logic                   skid_clk;
    logic [FIELD_BITS-1:0]  head_q;
    logic [FIELD_BITS-1:0]  skid_q;

    mtu_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load[p]),
      .test_enable (scan_mode),
      .gated_clk   (head_clk)
    );

    mtu_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (offer[p]),
      .test_enable (scan_mode),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= pick_fields[p];
    end

    always_ff @(posedge skid_clk) begin
      skid_q <= offer_fields[p];
    end

    assign head_fields_q[p] = head_q;
    assign skid_fields_q[p] = skid_q;
  end

  // --------------------------------------------------------------------------
  // Starvation guard and fresh permission
  // --------------------------------------------------------------------------
  // fresh_ok is registered, so the crossbar forwards on the state of the
  // cycle before, and the fixed response arrives six cycles after that state.
  // If m is the last cycle with an empty buffer, the buffer is then filled
  // only by arrivals in cycles m to m+6. An arrival in m+6 means the port was
  // open in m, so the arrival in m was not held. At most six are held, which
  // is HOLD_DEPTH.
  //
  // A delayed head that loses an open port to fixed responses STARVE_LIMIT
  // times in a row closes fresh_ok until it has gone out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_q <= '0;
      fresh_ok <= '0;
    end
    else begin
      for (int p = 0; p < PORTS; p++) begin
        if (!head_valid_q[p] || use_head[p]) begin
          starve_q[p] <= '0;
        end
        else if (open[p] && starve_q[p] != STARVE_BITS'(STARVE_LIMIT)) begin
          starve_q[p] <= starve_q[p] + 1'b1;
        end
        fresh_ok[p] <= open[p] & ~hold_any[p] & (starve_q[p] != STARVE_BITS'(STARVE_LIMIT));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  // Slots freed in a cycle are counted in the next one, off the slot choice.
  // A bank takes one credit a cycle, so the rest are owed.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credits_due[b] = credits_owed_q[b] + CREDIT_BITS'(freed_q[b][0]) + CREDIT_BITS'(freed_q[b][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_q        <= '0;
      credits_owed_q <= '0;
      bank_credit    <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        for (int p = 0; p < PORTS; p++) begin
          freed_q[b][p] <= head_load[p] && pick_q[p][b] != '0;
        end
        bank_credit[b]    <= credits_due[b] != '0;
        credits_owed_q[b] <= credits_due[b] - CREDIT_BITS'(credits_due[b] != '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Skid and output registers
  // --------------------------------------------------------------------------
  // An offer goes to the output register when it is free or being taken,
  // else to the skid register, which closes the port until it has moved on.
  // The output fields have a clock gate, so that the late ready input reaches
  // one enable pin per port.
  assign out_free = ~out_valid_q | rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= '0;
      out_valid_q  <= '0;
    end
    else begin
      for (int p = 0; p < PORTS; p++) begin
        skid_valid_q[p] <= (skid_valid_q[p] | offer[p]) & ~out_free[p];
        if (out_free[p]) begin
          out_valid_q[p] <= skid_valid_q[p] | offer[p];
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_out
    logic                   out_clk;
    logic [FIELD_BITS-1:0]  fields_q;

    mtu_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (!rst_n || (out_free[p] && (skid_valid_q[p] || offer[p]))),
      .test_enable (scan_mode),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (!rst_n) begin
        fields_q <= '0;
      end
      else if (skid_valid_q[p]) begin
        fields_q <= skid_fields_q[p];
      end
      else begin
        fields_q <= offer_fields[p];
      end
    end

    assign out_fields_q[p] = fields_q;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      {rsp_tag[p], rsp_key_slot[p], rsp_major[p], rsp_minor[p], rsp_status[p], rsp_reencrypt[p]} = out_fields_q[p];
    end
  end

  // The top drops valid with the reset assertion
  assign rsp_valid = out_valid_q;

  // --------------------------------------------------------------------------
  // Statistics events
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent           <= '0;
      sent_integrity <= '0;
      sent_retry     <= '0;
    end
    else begin
      for (int p = 0; p < PORTS; p++) begin
        sent[p]           <= out_valid_q[p] & rsp_ready[p];
        sent_integrity[p] <= out_valid_q[p] & rsp_ready[p] & (rsp_status[p] == STATUS_INTEGRITY);
        sent_retry[p]     <= out_valid_q[p] & rsp_ready[p] & (rsp_status[p] == STATUS_RETRY);
      end
    end
  end

endmodule
