// ============================================================================
// mtu_req_queue.sv
// Lookup request queue of one CXL port
// ============================================================================

module mtu_req_queue
  import mtu_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_mode,
  input  logic                                   accept_enable,

  // CXL request port
  input  logic                                   in_valid,
  output logic                                   in_ready,
  input  logic [ADDR_BITS-1:0]                   in_addr,
  input  logic [TENANT_BITS-1:0]                 in_tenant,
  input  logic [TAG_BITS-1:0]                    in_tag,

  // Entries offered to the crossbar
  output logic [SLOTS-1:0]                       slot_fresh,
  output logic [SLOTS-1:0]                       slot_out_of_range,
  output logic [SLOTS-1:0][PAGE_BITS-1:0]        slot_page,
  output logic [SLOTS-1:0][LINE_IN_PAGE-1:0]     slot_line,
  output logic [SLOTS-1:0][TENANT_BITS-1:0]      slot_tenant,
  output logic [SLOTS-1:0][TAG_BITS-1:0]         slot_tag,
  output logic [BANKS-1:0][SLOTS-1:0]            offer,
  output logic [SLOTS-1:0]                       allocate,
  input  logic [SLOTS-1:0]                       take
);

  logic                          ready_q;
  logic [SLOTS-1:0]              valid_q;
  logic [SLOTS-1:0]              fresh_q;
  logic [SLOTS-1:0][SLOTS-1:0]   older_q;
  logic [SLOTS-1:0]              valid_next;
  logic                          accept;
  logic [BANKS-1:0][SLOTS-1:0]   match;

  // --------------------------------------------------------------------------
  // Acceptance
  // --------------------------------------------------------------------------
  // The top drops ready with the reset assertion
  assign in_ready = ready_q;
  assign accept   = in_valid & ready_q;

  // Lowest free entry
  always_comb begin
    logic found;
    found = 1'b0;
    allocate = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (!valid_q[i] && !found) begin
        allocate[i] = accept;
        found = 1'b1;
      end
    end
  end

  assign valid_next = (valid_q & ~take) | allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= '0;
      fresh_q <= '0;
    end
    else begin
      ready_q <= accept_enable & ~&valid_next;
      valid_q <= valid_next;
      fresh_q <= allocate;
    end
  end

  // --------------------------------------------------------------------------
  // Entry store
  // --------------------------------------------------------------------------
  // Each entry has its own clock gate, so that the late valid input reaches
  // one enable pin per entry. Entries are read only while valid, so the
  // payload has no reset.
  for (genvar i = 0; i < SLOTS; i++) begin : g_entry
    logic                     entry_clk;
    logic                     out_of_range_q;
    logic [PAGE_BITS-1:0]     page_q;
    logic [LINE_IN_PAGE-1:0]  line_q;
    logic [TENANT_BITS-1:0]   tenant_q;
    logic [TAG_BITS-1:0]      tag_q;

    mtu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      out_of_range_q <= |in_addr[ADDR_BITS-1:40];
      page_q         <= in_addr[39:12];
      line_q         <= in_addr[11:6];
      tenant_q       <= in_tenant;
      tag_q          <= in_tag;
    end

    assign slot_out_of_range[i] = out_of_range_q;
    assign slot_page[i]         = page_q;
    assign slot_line[i]         = line_q;
    assign slot_tenant[i]       = tenant_q;
    assign slot_tag[i]          = tag_q;
  end

  assign slot_fresh = fresh_q;

  // Bits 5:0 address a byte within the line
  logic unused_offset;
  assign unused_offset = ^in_addr[5:0];

  // --------------------------------------------------------------------------
  // Age order
  // --------------------------------------------------------------------------
  // older_q[j][i] is set when entry j was accepted before entry i. A new entry
  // is younger than every entry present.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_q <= '0;
    end
    else begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (allocate[i]) begin
            older_q[j][i] <= (j != i);
          end
          else if (allocate[j]) begin
            older_q[j][i] <= 1'b0;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Oldest entry for each bank
  // --------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        match[b][i] = valid_q[i] & (slot_page[i][BANK_BITS-1:0] == BANK_BITS'(b));
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < SLOTS; i++) begin
        offer[b][i] = match[b][i];
        for (int j = 0; j < SLOTS; j++) begin
          if (match[b][j] && older_q[j][i]) begin
            offer[b][i] = 1'b0;
          end
        end
      end
    end
  end

endmodule
