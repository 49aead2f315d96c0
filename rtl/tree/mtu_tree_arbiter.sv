// ============================================================================
// mtu_tree_arbiter.sv
// Round-robin arbiter with one-hot grant
// ============================================================================

module mtu_tree_arbiter #(
  parameter int REQUESTS = 4,
  parameter int INDEX_BITS = (REQUESTS > 1) ? $clog2(REQUESTS) : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTS-1:0]   request,
  input  logic                  advance,
  output logic [REQUESTS-1:0]   grant,
  output logic [INDEX_BITS-1:0] grant_index,
  output logic                  grant_valid
);

  logic [REQUESTS-1:0] above_last;
  logic [REQUESTS-1:0] masked;
  logic [REQUESTS-1:0] pick_from;

  // Requests above the last grant go first
  assign masked    = request & above_last;
  assign pick_from = (|masked) ? masked : request;
  assign grant     = pick_from & (~pick_from + 1'b1);
  assign grant_valid = |request;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < REQUESTS; i++) begin
      if (grant[i]) begin
        grant_index = INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_last <= '1;
    end
    else if (advance && grant_valid) begin
      above_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
