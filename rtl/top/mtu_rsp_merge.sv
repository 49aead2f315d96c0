// ============================================================================
// mtu_rsp_merge.sv
// Response slots and merge of four banks onto two ports
// ============================================================================

module mtu_rsp_merge
  import mtu_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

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

  // Responses sent, for the statistics counters
  output logic [1:0]                                     sent,
  output logic [1:0]                                     sent_integrity,
  output logic [1:0]                                     sent_retry
);

  localparam int PORTS       = 2;
  localparam int SLOTS       = BANK_RSP_CREDITS;
  localparam int CREDIT_BITS = $clog2(BANK_RSP_CREDITS + 1);

  // Slots
  logic [BANKS-1:0][SLOTS-1:0]                       slot_valid_q;
  logic [BANKS-1:0][SLOTS-1:0]                       slot_write_q;
  logic [BANKS-1:0][SLOTS-1:0][TAG_BITS-1:0]         slot_tag_q;
  logic [BANKS-1:0][SLOTS-1:0][KEY_SLOT_BITS-1:0]    slot_key_slot_q;
  logic [BANKS-1:0][SLOTS-1:0][MAJOR_BITS-1:0]       slot_major_q;
  logic [BANKS-1:0][SLOTS-1:0][MINOR_BITS-1:0]       slot_minor_q;
  logic [BANKS-1:0][SLOTS-1:0][STATUS_BITS-1:0]      slot_status_q;
  logic [BANKS-1:0][SLOTS-1:0]                       slot_reencrypt_q;
  logic [BANKS-1:0][SLOTS-1:0][SLOTS-1:0]            slot_older_q;
  logic [BANKS-1:0][SLOTS-1:0]                       slot_free;
  logic [BANKS-1:0][SLOTS-1:0]                       slot_take;
  logic [BANKS-1:0]                                  bypass;

  // Credits
  logic [BANKS-1:0][CREDIT_BITS-1:0]                 credits_owed_q;
  logic [BANKS-1:0][CREDIT_BITS-1:0]                 credits_due;

  // Port choice
  logic [PORTS-1:0][BANKS-1:0][SLOTS-1:0]            candidate;
  logic [PORTS-1:0][BANKS-1:0]                       bank_has;
  logic [PORTS-1:0][BANK_BITS-1:0]                   pointer_q;
  logic [PORTS-1:0][BANK_BITS-1:0]                   chosen_bank;
  logic [PORTS-1:0]                                  slot_any;
  logic [PORTS-1:0][BANKS-1:0]                       fixed_pick;
  logic [PORTS-1:0]                                  fixed_any;
  logic [PORTS-1:0]                                  load;
  logic [PORTS-1:0]                                  use_fixed;
  logic [PORTS-1:0]                                  use_slot;

  // Output registers
  logic [PORTS-1:0]                                  out_valid_q;

  // --------------------------------------------------------------------------
  // Oldest waiting response per port and bank
  // --------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SLOTS; s++) begin
          candidate[p][b][s] = slot_valid_q[b][s] & (slot_write_q[b][s] == 1'(p));
          for (int t = 0; t < SLOTS; t++) begin
            if (slot_valid_q[b][t] && slot_write_q[b][t] == 1'(p) && slot_older_q[b][t][s]) begin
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

  // --------------------------------------------------------------------------
  // Conflict-free hits
  // --------------------------------------------------------------------------
  // At most one arrives per port and cycle. Should two ever arrive, the lower
  // bank goes on and the other waits in its slot like a delayed response.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      fixed_pick[p] = '0;
      fixed_any[p]  = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_valid[b] && bank_fixed[b] && bank_write[b] == 1'(p) && !fixed_any[p]) begin
          fixed_pick[p][b] = 1'b1;
          fixed_any[p]     = 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port loads
  // --------------------------------------------------------------------------
  // A conflict-free hit has priority over every waiting response, so that it
  // keeps its fixed latency.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      load[p]      = ~out_valid_q[p] | rsp_ready[p];
      use_fixed[p] = load[p] & fixed_any[p];
      use_slot[p]  = load[p] & ~fixed_any[p] & slot_any[p];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bypass[b]    = 1'b0;
      slot_take[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        bypass[b] = bypass[b] | (use_fixed[p] & fixed_pick[p][b]);
        if (use_slot[p] && chosen_bank[p] == BANK_BITS'(b)) begin
          slot_take[b] = slot_take[b] | candidate[p][b];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot store
  // --------------------------------------------------------------------------
  // Every bank response is written into a free slot, which the bank's credit
  // guarantees. It only becomes valid when it did not go straight to its port.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic found;
      found        = 1'b0;
      slot_free[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (!slot_valid_q[b][s] && !found) begin
          slot_free[b][s] = 1'b1;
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
        slot_valid_q[b] <= (slot_valid_q[b] & ~slot_take[b]) | (slot_free[b] & {SLOTS{bank_valid[b] & ~bypass[b]}});
        for (int s = 0; s < SLOTS; s++) begin
          for (int t = 0; t < SLOTS; t++) begin
            if (bank_valid[b] && slot_free[b][s]) begin
              slot_older_q[b][t][s] <= (t != s);
            end
            else if (bank_valid[b] && slot_free[b][t]) begin
              slot_older_q[b][t][s] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (bank_valid[b] && slot_free[b][s]) begin
          slot_write_q[b][s]     <= bank_write[b];
          slot_tag_q[b][s]       <= bank_tag[b];
          slot_key_slot_q[b][s]  <= bank_key_slot[b];
          slot_major_q[b][s]     <= bank_major[b];
          slot_minor_q[b][s]     <= bank_minor[b];
          slot_status_q[b][s]    <= bank_status[b];
          slot_reencrypt_q[b][s] <= bank_reencrypt[b];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------
  // A bank can get up to two slots back in one cycle but takes one credit a
  // cycle, so the rest are owed and returned in the following cycles.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credits_due[b] = credits_owed_q[b] + CREDIT_BITS'(bypass[b]);
      for (int s = 0; s < SLOTS; s++) begin
        credits_due[b] = credits_due[b] + CREDIT_BITS'(slot_take[b][s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed_q <= '0;
      bank_credit    <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_credit[b] <= credits_due[b] != '0;
        credits_owed_q[b] <= credits_due[b] - CREDIT_BITS'(credits_due[b] != '0);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q   <= '0;
      pointer_q     <= '0;
      rsp_tag       <= '0;
      rsp_key_slot  <= '0;
      rsp_major     <= '0;
      rsp_minor     <= '0;
      rsp_status    <= '0;
      rsp_reencrypt <= '0;
    end
    else begin
      for (int p = 0; p < PORTS; p++) begin
        if (load[p]) begin
          out_valid_q[p] <= fixed_any[p] | slot_any[p];
        end
        if (use_fixed[p]) begin
          for (int b = 0; b < BANKS; b++) begin
            if (fixed_pick[p][b]) begin
              rsp_tag[p]       <= bank_tag[b];
              rsp_key_slot[p]  <= bank_key_slot[b];
              rsp_major[p]     <= bank_major[b];
              rsp_minor[p]     <= bank_minor[b];
              rsp_status[p]    <= bank_status[b];
              rsp_reencrypt[p] <= bank_reencrypt[b];
            end
          end
        end
        else if (use_slot[p]) begin
          pointer_q[p] <= chosen_bank[p] + 1'b1;
          for (int s = 0; s < SLOTS; s++) begin
            if (candidate[p][chosen_bank[p]][s]) begin
              rsp_tag[p]       <= slot_tag_q[chosen_bank[p]][s];
              rsp_key_slot[p]  <= slot_key_slot_q[chosen_bank[p]][s];
              rsp_major[p]     <= slot_major_q[chosen_bank[p]][s];
              rsp_minor[p]     <= slot_minor_q[chosen_bank[p]][s];
              rsp_status[p]    <= slot_status_q[chosen_bank[p]][s];
              rsp_reencrypt[p] <= slot_reencrypt_q[chosen_bank[p]][s];
            end
          end
        end
      end
    end
  end

  // Drop valid with the asynchronous reset assertion, ahead of the next edge
  assign rsp_valid = out_valid_q & {PORTS{rst_n}};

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
