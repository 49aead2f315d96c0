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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rst_n_q <= 1'b0;
    end
    else begin
      rst_n_q <= 1'b1;
    end
  end

  assign bank_rst_n = rst_n_q | scan_mode;

endmodule
