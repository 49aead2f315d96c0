// ============================================================================
// mtu_xcheck_tb.sv
// Four-state check: control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module mtu_xcheck_tb;

  import mtu_pkg::*;

  // Clocks
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  always #0.625 clk = ~clk;
  always #5.3 apb_pclk = ~apb_pclk;

  // Inputs held at known values, outputs left open except the checked ones
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  logic cxl_rd_req_ready;
  logic cxl_wr_req_ready;
  logic cxl_rd_rsp_valid;
  logic cxl_wr_rsp_valid;
  logic vfy_req_valid;
  logic mdp_req_valid;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  mtu_top dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cxl_rd_req_valid     (1'b0),
    .cxl_rd_req_ready     (cxl_rd_req_ready),
    .cxl_rd_req_addr      ('0),
    .cxl_rd_req_tenant    ('0),
    .cxl_rd_req_tag       ('0),
    .cxl_wr_req_valid     (1'b0),
    .cxl_wr_req_ready     (cxl_wr_req_ready),
    .cxl_wr_req_addr      ('0),
    .cxl_wr_req_tenant    ('0),
    .cxl_wr_req_tag       ('0),
    .cxl_rd_rsp_valid     (cxl_rd_rsp_valid),
    .cxl_rd_rsp_ready     (1'b1),
    .cxl_rd_rsp_tag       (),
    .cxl_rd_rsp_key_slot  (),
    .cxl_rd_rsp_major     (),
    .cxl_rd_rsp_minor     (),
    .cxl_rd_rsp_status    (),
    .cxl_rd_rsp_reencrypt (),
    .cxl_wr_rsp_valid     (cxl_wr_rsp_valid),
    .cxl_wr_rsp_ready     (1'b1),
    .cxl_wr_rsp_tag       (),
    .cxl_wr_rsp_key_slot  (),
    .cxl_wr_rsp_major     (),
    .cxl_wr_rsp_minor     (),
    .cxl_wr_rsp_status    (),
    .cxl_wr_rsp_reencrypt (),
    .vfy_req_valid        (vfy_req_valid),
    .vfy_req_ready        (1'b1),
    .vfy_req_op           (),
    .vfy_req_id           (),
    .vfy_req_level        (),
    .vfy_req_addr         (),
    .vfy_req_line         (),
    .vfy_req_mac          (),
    .vfy_req_parent       (),
    .vfy_rsp_valid        (1'b0),
    .vfy_rsp_id           ('0),
    .vfy_rsp_pass         (1'b0),
    .vfy_rsp_mac          ('0),
    .mdp_req_valid        (mdp_req_valid),
    .mdp_req_write        (),
    .mdp_req_addr         (),
    .mdp_req_id           (),
    .mdp_req_wdata        (),
    .mdp_req_credit       (1'b0),
    .mdp_rsp_valid        (1'b0),
    .mdp_rsp_id           ('0),
    .mdp_rsp_rdata        ('0),
    .mdp_rsp_error        (1'b0),
    .apb_pclk             (apb_pclk),
    .apb_presetn          (apb_presetn),
    .apb_psel             (1'b0),
    .apb_penable          (1'b0),
    .apb_pwrite           (1'b0),
    .apb_paddr            ('0),
    .apb_pwdata           ('0),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq),
    .scan_en              (1'b0),
    .scan_mode            (1'b0),
    .scan_in              ('0),
    .scan_out             (scan_out)
  );

  // Control outputs
  logic [9:0] control;

  assign control = {cxl_rd_req_ready, cxl_wr_req_ready, cxl_rd_rsp_valid, cxl_wr_rsp_valid,
                    vfy_req_valid, mdp_req_valid, apb_pready, apb_pslverr, apb_irq, 1'b0};

  int unknown_cycles = 0;

  // Both resets held for their minimum length, then released apart
  initial begin
    #40;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
  end

  // Checked from the second edge of each clock in reset until past the sweep
  initial begin
    #20;
    repeat (400) begin
      @(posedge clk);
      #0.1;
      if ($isunknown(control)) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles <= 5) begin
          $display("unknown control output at %0t: ready %b%b rsp_valid %b%b vfy %b mdp %b pready %b pslverr %b irq %b",
                   $realtime, cxl_rd_req_ready, cxl_wr_req_ready, cxl_rd_rsp_valid, cxl_wr_rsp_valid,
                   vfy_req_valid, mdp_req_valid, apb_pready, apb_pslverr, apb_irq);
        end
      end
    end
    if (unknown_cycles != 0) begin
      $error("XCHECK FAIL: %0d cycles with an unknown control output after reset", unknown_cycles);
    end
    else begin
      $display("XCHECK PASS: every control output known in 400 cycles after reset");
    end
    $finish;
  end

endmodule
