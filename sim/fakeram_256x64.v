// ============================================================================
// fakeram_256x64.v
// Behavioural model of the 256x64 SRAM macro
// ============================================================================

// Upsets asked for by a testbench. Each one flips the bits of flip in the
// first stored word, at its address in any instance, whose bits under mask
// equal value. The list is empty unless a testbench fills it.
package fakeram_256x64_upsets;

  typedef struct {
    logic [7:0]  address;
    logic [63:0] mask;
    logic [63:0] value;
    logic [63:0] flip;
  } upset_t;

  upset_t      pending [$];
  int unsigned applied;

endpackage

// Writes replace the word, where the kit's model ORs them in. The read port
// gives the word as it was before the edge and holds while ce_in is low.
// An upset lands at a clock edge, before a write of the same edge.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0] addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    for (int i = 0; i < fakeram_256x64_upsets::pending.size(); i++) begin
      fakeram_256x64_upsets::upset_t upset;
      upset = fakeram_256x64_upsets::pending[i];
      if ((mem[upset.address] & upset.mask) == upset.value) begin
        mem[upset.address] <= mem[upset.address] ^ upset.flip;
        fakeram_256x64_upsets::pending.delete(i);
        fakeram_256x64_upsets::applied++;
        break;
      end
    end
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
