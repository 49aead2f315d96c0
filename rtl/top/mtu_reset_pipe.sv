// ============================================================================
// mtu_reset_pipe.sv
// Registered copy of the core reset for one bank
// ============================================================================

// Kept out of the scan chains like the reset synchronisers. scan_mode holds
// the bank's reset inactive in shift.
module mtu_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic bank_rst_n
);

  logic rst_n_q;

  // A plain copy, so that an unknown reset at power-up stays unknown in
  // four-state simulation instead of releasing the bank for a cycle
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign bank_rst_n = rst_n_q | scan_mode;

endmodule
