// ============================================================================
// mtu_mdp_port.sv
// Metadata port: credits, request and response registers
// ============================================================================

module mtu_mdp_port
  import mtu_pkg::*;
  import mtu_tree_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_mode,

  // Write-back writes, served first
  input  logic                        write_request,
  input  logic [MDP_ADDR_BITS-1:0]    write_address,
  output logic                        write_grant,

  // Walk reads
  input  logic                        walk_read_request,
  input  logic [MDP_ADDR_BITS-1:0]    walk_read_address,
  input  logic [MDP_ID_BITS-1:0]      walk_read_id,
  output logic                        walk_read_grant,

  // Key table reads
  input  logic                        key_read_request,
  input  logic [MDP_ADDR_BITS-1:0]    key_read_address,
  input  logic [MDP_ID_BITS-1:0]      key_read_id,
  output logic                        key_read_grant,

  // Port
  output logic                        mdp_req_valid,
  output logic                        mdp_req_write,
  output logic [MDP_ADDR_BITS-1:0]    mdp_req_addr,
  output logic [MDP_ID_BITS-1:0]      mdp_req_id,
  input  logic                        mdp_req_credit,
  input  logic                        mdp_rsp_valid,
  input  logic [MDP_ID_BITS-1:0]      mdp_rsp_id,
  input  logic [LINE_BITS-1:0]        mdp_rsp_rdata,
  input  logic                        mdp_rsp_error,

  // Registered response
  output logic                        response_valid,
  output logic [MDP_ID_BITS-1:0]      response_id,
  output logic                        response_error,
  output logic [LINE_BITS-1:0]        response_data
);

  // ------------------------------------------------------------------------
  // Credits
  // ------------------------------------------------------------------------
  logic [3:0] credits;
  logic       credit_available;
  logic       send;

  assign credit_available = (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(MDP_CREDITS);
    end
    else begin
      credits <= credits + 4'(mdp_req_credit) - 4'(send);
    end
  end

  // ------------------------------------------------------------------------
  // Request choice: writes first, then walks and key reads in turn
  // ------------------------------------------------------------------------
  logic key_turn;

  assign write_grant     = credit_available && write_request;
  assign walk_read_grant = credit_available && !write_request && walk_read_request
                        && !(key_turn && key_read_request);
  assign key_read_grant  = credit_available && !write_request && key_read_request
                        && !(!key_turn && walk_read_request);
  assign send            = write_grant || walk_read_grant || key_read_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_turn <= 1'b0;
    end
    else if (walk_read_grant) begin
      key_turn <= 1'b1;
    end
    else if (key_read_grant) begin
      key_turn <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mdp_req_valid <= 1'b0;
      mdp_req_write <= 1'b0;
      mdp_req_addr  <= '0;
      mdp_req_id    <= '0;
    end
    else begin
      mdp_req_valid <= send;
      if (send) begin
        mdp_req_write <= write_grant;
        if (write_grant) begin
          mdp_req_addr <= write_address;
          mdp_req_id   <= '0;
        end
        else if (walk_read_grant) begin
          mdp_req_addr <= walk_read_address;
          mdp_req_id   <= walk_read_id;
        end
        else begin
          mdp_req_addr <= key_read_address;
          mdp_req_id   <= key_read_id;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Response registers
  // ------------------------------------------------------------------------
  logic response_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_id    <= '0;
      response_error <= 1'b0;
    end
    else begin
      response_valid <= mdp_rsp_valid;
      response_id    <= mdp_rsp_id;
      response_error <= mdp_rsp_error;
    end
  end

  mtu_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (!rst_n || mdp_rsp_valid),
    .test_enable (scan_mode),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= mdp_rsp_rdata;
  end

endmodule
