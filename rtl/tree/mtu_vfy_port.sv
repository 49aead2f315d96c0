// ============================================================================
// mtu_vfy_port.sv
// Verify port request and response registers
// ============================================================================

module mtu_vfy_port
  import mtu_pkg::*;
  import mtu_tree_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_mode,

  // Request load
  output logic                         free,
  input  logic                         load,
  input  logic                         load_op,
  input  logic [VFY_ID_BITS-1:0]       load_id,
  input  logic [VFY_LEVEL_BITS-1:0]    load_level,
  input  logic [VFY_ADDR_BITS-1:0]     load_address,
  input  logic [LINE_BITS-1:0]         load_line,
  input  logic [MAC_BITS-1:0]          load_mac,
  input  logic [NODE_CTR_BITS-1:0]     load_parent,

  // Port
  output logic                         vfy_req_valid,
  input  logic                         vfy_req_ready,
  output logic                         vfy_req_op,
  output logic [VFY_ID_BITS-1:0]       vfy_req_id,
  output logic [VFY_LEVEL_BITS-1:0]    vfy_req_level,
  output logic [VFY_ADDR_BITS-1:0]     vfy_req_addr,
  output logic [LINE_BITS-1:0]         vfy_req_line,
  output logic [MAC_BITS-1:0]          vfy_req_mac,
  output logic [NODE_CTR_BITS-1:0]     vfy_req_parent,
  input  logic                         vfy_rsp_valid,
  input  logic [VFY_ID_BITS-1:0]       vfy_rsp_id,
  input  logic                         vfy_rsp_pass,
  input  logic [MAC_BITS-1:0]          vfy_rsp_mac,

  // Registered response
  output logic                         response_valid,
  output logic [VFY_ID_BITS-1:0]       response_id,
  output logic                         response_pass,
  output logic [MAC_BITS-1:0]          response_mac
);

  assign free = !vfy_req_valid && !load;

  // ------------------------------------------------------------------------
  // Request registers
  // ------------------------------------------------------------------------
  logic request_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vfy_req_valid <= 1'b0;
    end
    else if (load) begin
      vfy_req_valid <= 1'b1;
    end
    else if (vfy_req_ready) begin
      vfy_req_valid <= 1'b0;
    end
  end

  mtu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (!rst_n || load),
    .test_enable (scan_mode),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (!rst_n) begin
      vfy_req_op     <= 1'b0;
      vfy_req_id     <= '0;
      vfy_req_level  <= '0;
      vfy_req_addr   <= '0;
      vfy_req_mac    <= '0;
      vfy_req_parent <= '0;
    end
    else begin
      vfy_req_op     <= load_op;
      vfy_req_id     <= load_id;
      vfy_req_level  <= load_level;
      vfy_req_addr   <= load_address;
      vfy_req_mac    <= load_mac;
      vfy_req_parent <= load_parent;
    end
  end

  always_ff @(posedge request_clock) begin
    vfy_req_line <= load_line;
  end

  // ------------------------------------------------------------------------
  // Response registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_id    <= '0;
      response_pass  <= 1'b0;
      response_mac   <= '0;
    end
    else begin
      response_valid <= vfy_rsp_valid;
      response_id    <= vfy_rsp_id;
      response_pass  <= vfy_rsp_pass;
      response_mac   <= vfy_rsp_mac;
    end
  end

endmodule
