// ============================================================================
// mtu_reencrypt_entry.sv
// Old counters of the page under re-encryption
// ============================================================================

module mtu_reencrypt_entry
  import mtu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_mode,
  input  logic                                  clear,

  // Lookup in the compute stage
  input  logic [PAGE_BITS-1:0]                  lookup_page,
  input  logic [LINE_IN_PAGE-1:0]               lookup_line,
  output logic                                  busy,
  output logic                                  match,
  output logic                                  marked,
  output logic [MAJOR_BITS-1:0]                 old_major,
  output logic [MINOR_BITS-1:0]                 old_minor,

  // Overflow of a free entry
  input  logic                                  start_valid,
  input  logic [PAGE_BITS-1:0]                  start_page,
  input  logic [LINE_IN_PAGE-1:0]               start_line,
  input  logic [MAJOR_BITS-1:0]                 start_major,
  input  logic [63:0][MINOR_BITS-1:0]           start_minors,

  // Rewrite of a line of the page
  input  logic                                  mark_valid,
  input  logic [LINE_IN_PAGE-1:0]               mark_line
);

  logic [PAGE_BITS-1:0]         page;
  logic [63:0]                  rewritten;
  logic [63:0][MINOR_BITS-1:0]  minors;
  logic [63:0]                  rewritten_next;

  assign match     = busy && (lookup_page == page);
  assign marked    = rewritten[lookup_line];
  assign old_minor = minors[lookup_line];

  always_comb begin
    rewritten_next = rewritten;
    if (start_valid) begin
      rewritten_next = '0;
      rewritten_next[start_line] = 1'b1;
    end
    else if (mark_valid) begin
      rewritten_next[mark_line] = 1'b1;
    end
  end

  // Entry state; it frees itself once every line is rewritten
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      rewritten <= '0;
    end
    else if (clear) begin
      busy      <= 1'b0;
      rewritten <= '0;
    end
    else begin
      rewritten <= rewritten_next;
      if (start_valid) begin
        busy <= 1'b1;
      end
      else if (mark_valid && (rewritten_next == '1)) begin
        busy <= 1'b0;
      end
    end
  end

  // Old counters
  logic entry_clk;

  mtu_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (start_valid || !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    page      <= start_page;
    old_major <= start_major;
    minors    <= start_minors;
  end

endmodule
