// ============================================================================
// mtu_miss_intake.sv
// Bank miss slots, credits and key table reads
// ============================================================================

module mtu_miss_intake
  import mtu_pkg::*;
  import mtu_tree_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Bank misses
  input  logic [BANKS-1:0]                      miss_valid,
  input  logic [BANKS-1:0]                      miss_key,
  input  logic [BANKS-1:0][PAGE_BITS-1:0]       miss_page,
  input  logic [BANKS-1:0][BUFFER_ID_BITS-1:0]  miss_buffer,
  output logic [BANKS-1:0]                      miss_credit,

  // Key table reads
  output logic                                  key_read_request,
  output logic [MDP_ADDR_BITS-1:0]              key_read_address,
  output logic [MDP_ID_BITS-1:0]                key_read_id,
  input  logic                                  key_read_grant,

  // Metadata responses, registered
  input  logic                                  response_valid,
  input  logic [MDP_ID_BITS-1:0]                response_id,
  input  logic                                  response_error,
  input  logic [LINE_BITS-1:0]                  response_data,

  // Key fill, taken by the fill stage in the same cycle
  output logic                                  key_fill_valid,
  output logic [BANK_BITS-1:0]                  key_fill_bank,
  output logic [BUFFER_ID_BITS-1:0]             key_fill_buffer,
  output logic                                  key_fill_error,
  output logic [KEY_ENTRY_BITS-1:0]             key_fill_entry,
  output logic [PAGE_BITS-1:0]                  key_fill_page,

  // Leaf misses to the walker
  output logic                                  leaf_valid,
  output logic [PAGE_BITS-1:0]                  leaf_page,
  output logic [BUFFER_ID_BITS-1:0]             leaf_buffer,
  input  logic                                  leaf_take,

  output logic                                  idle
);

  // ------------------------------------------------------------------------
  // Slots: two per bank, slot 2b + s
  // ------------------------------------------------------------------------
  logic [MISS_SLOTS-1:0]                      slot_valid;
  logic [MISS_SLOTS-1:0]                      slot_key;
  logic [MISS_SLOTS-1:0]                      slot_reading;
  logic [PAGE_BITS-1:0]                       slot_page [MISS_SLOTS];
  logic [BUFFER_ID_BITS-1:0]                  slot_buffer [MISS_SLOTS];
  logic [MISS_SLOTS-1:0]                      slot_fill;
  logic [MISS_SLOTS-1:0]                      slot_free;

  // ------------------------------------------------------------------------
  // Key reads
  // ------------------------------------------------------------------------
  logic [MISS_SLOTS-1:0]     key_request;
  logic [MISS_SLOTS-1:0]     key_grant;
  logic [MISS_SLOT_BITS-1:0] key_index;
  logic                      key_any;

  assign key_request = slot_valid & slot_key & ~slot_reading;

  mtu_tree_arbiter #(.REQUESTS(MISS_SLOTS)) u_key_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (key_request),
    .advance     (key_read_grant),
    .grant       (key_grant),
    .grant_index (key_index),
    .grant_valid (key_any)
  );

  assign key_read_request = key_any;
  assign key_read_address = {REGION_KEY, 4'b0000, slot_page[key_index][PAGE_BITS-1:4]};
  assign key_read_id      = MDP_ID_BITS'(KEY_ID_BASE) | MDP_ID_BITS'(key_index);

  // ------------------------------------------------------------------------
  // Key responses
  // ------------------------------------------------------------------------
  logic [MISS_SLOT_BITS-1:0] response_slot;
  logic [3:0]                entry_index;

  assign response_slot   = response_id[MISS_SLOT_BITS-1:0];
  assign key_fill_valid  = response_valid && (response_id >= MDP_ID_BITS'(KEY_ID_BASE));
  assign key_fill_bank   = response_slot[MISS_SLOT_BITS-1:1];
  assign key_fill_buffer = slot_buffer[response_slot];
  assign key_fill_error  = response_error;
  assign key_fill_page   = slot_page[response_slot];
  assign entry_index     = key_fill_page[3:0];

  always_comb begin
    key_fill_entry = '0;
    for (int e = 0; e < KEY_ENTRIES_LINE; e++) begin
      if (entry_index == 4'(e)) begin
        key_fill_entry = response_data[e*KEY_ENTRY_BITS +: KEY_ENTRY_BITS];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Leaf misses, one at a time to the walker
  // ------------------------------------------------------------------------
  logic [MISS_SLOTS-1:0]     leaf_request;
  logic [MISS_SLOTS-1:0]     leaf_grant;
  logic [MISS_SLOT_BITS-1:0] leaf_index;
  logic                      leaf_any;
  logic                      leaf_load;

  assign leaf_request = slot_valid & ~slot_key;
  assign leaf_load    = leaf_any && (!leaf_valid || leaf_take);

  mtu_tree_arbiter #(.REQUESTS(MISS_SLOTS)) u_leaf_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (leaf_request),
    .advance     (leaf_load),
    .grant       (leaf_grant),
    .grant_index (leaf_index),
    .grant_valid (leaf_any)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid  <= 1'b0;
      leaf_page   <= '0;
      leaf_buffer <= '0;
    end
    else if (leaf_load) begin
      leaf_valid  <= 1'b1;
      leaf_page   <= slot_page[leaf_index];
      leaf_buffer <= slot_buffer[leaf_index];
    end
    else if (leaf_take) begin
      leaf_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Slot bookkeeping
  // ------------------------------------------------------------------------
  always_comb begin
    slot_free = '0;
    if (leaf_load) begin
      slot_free = slot_free | leaf_grant;
    end
    if (key_fill_valid) begin
      slot_free[response_slot] = 1'b1;
    end
  end

  // A miss takes the lower free slot of its bank
  always_comb begin
    slot_fill = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (miss_valid[b]) begin
        if (!slot_valid[2*b]) begin
          slot_fill[2*b] = 1'b1;
        end
        else if (!slot_valid[2*b+1]) begin
          slot_fill[2*b+1] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      slot_key     <= '0;
      slot_reading <= '0;
    end
    else begin
      for (int i = 0; i < MISS_SLOTS; i++) begin
        if (slot_fill[i]) begin
          slot_valid[i]   <= 1'b1;
          slot_key[i]     <= miss_key[i/2];
          slot_reading[i] <= 1'b0;
        end
        else if (slot_free[i]) begin
          slot_valid[i]   <= 1'b0;
          slot_reading[i] <= 1'b0;
        end
        else if (key_read_grant && key_grant[i]) begin
          slot_reading[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_SLOTS; i++) begin
      if (slot_fill[i]) begin
        slot_page[i]   <= miss_page[i/2];
        slot_buffer[i] <= miss_buffer[i/2];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Credit return, one pulse per freed slot
  // ------------------------------------------------------------------------
  logic [BANKS-1:0][1:0] credit_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= '0;
      miss_credit <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        credit_owed[b] <= credit_owed[b] + 2'(slot_free[2*b]) + 2'(slot_free[2*b+1]) - 2'(credit_owed[b] != 2'd0);
        miss_credit[b] <= (credit_owed[b] != 2'd0);
      end
    end
  end

  assign idle = (slot_valid == '0) && !leaf_valid && (credit_owed == '0);

endmodule
