// ============================================================================
// mtu_apb_master.sv
// APB master with wait states and error response
// ============================================================================

`timescale 1ns/1ps

module mtu_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int timeout_cycles = 2000;
  int transfers;
  int longest;
  bit busy;

  initial begin
    psel    = 0;
    penable = 0;
    pwrite  = 0;
    paddr   = 0;
    pwdata  = 0;
  end

  // A reset during the transfer abandons it
  task automatic transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                          output bit [31:0] rdata, output bit error, output bit aborted);
    int waited;
    rdata   = 0;
    error   = 0;
    aborted = 0;
    while (busy) @(posedge pclk);
    busy = 1;
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1;
      busy    = 0;
      return;
    end
    psel    <= 1;
    penable <= 0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= write ? wdata : 32'h0;
    @(posedge pclk);
    penable <= 1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (pready) begin
        rdata = prdata;
        error = pslverr;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        mtu_ref_pkg::model.fail($sformatf("APB access to 0x%03h never completed", addr));
        aborted = 1;
        break;
      end
    end
    psel    <= 0;
    penable <= 0;
    transfers++;
    if (waited > longest) longest = waited;
    busy = 0;
  endtask

  // Bus lines go idle as soon as the reset is asserted
  always @(negedge presetn) begin
    psel    <= 0;
    penable <= 0;
  end

endmodule
