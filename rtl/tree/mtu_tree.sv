// ============================================================================
// mtu_tree.sv
// Tree walker, node cache, write-back and DRAM ports
// ============================================================================

module mtu_tree
  import mtu_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_mode,

  // Control and status, core domain
  input  logic                                    enable,
  input  logic                                    root_write_valid,
  input  logic [3:0]                              root_write_index,
  input  logic [NODE_CTR_BITS-1:0]                root_write_data,
  input  logic [3:0]                              root_read_index,
  output logic [NODE_CTR_BITS-1:0]                root_read_data,
  output logic                                    idle,
  output logic                                    event_integrity,
  output logic [PAGE_BITS-1:0]                    event_integrity_leaf,
  output logic                                    event_walk,
  output logic                                    event_writeback,

  // Bank misses
  input  logic [BANKS-1:0]                        miss_valid,
  input  logic [BANKS-1:0]                        miss_key,
  input  logic [BANKS-1:0][PAGE_BITS-1:0]         miss_page,
  input  logic [BANKS-1:0][BUFFER_ID_BITS-1:0]    miss_buffer,
  output logic [BANKS-1:0]                        miss_credit,

  // Bank fills
  output logic [BANKS-1:0]                        fill_valid,
  output logic [BANKS-1:0]                        fill_key,
  output logic [BANKS-1:0]                        fill_error,
  output logic [BANKS-1:0]                        fill_beat,
  output logic [BANKS-1:0][BUFFER_ID_BITS-1:0]    fill_buffer,
  output logic [BANKS-1:0][BEAT_BITS-1:0]         fill_data,

  // Bank write-backs
  input  logic [BANKS-1:0]                        wb_req_valid,
  input  logic [BANKS-1:0][PAGE_BITS-1:0]         wb_req_page,
  output logic [BANKS-1:0]                        wb_grant,
  input  logic [BANKS-1:0]                        wb_valid,
  input  logic [BANKS-1:0]                        wb_beat,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]         wb_data,

  // Verify port
  output logic                                    vfy_req_valid,
  input  logic                                    vfy_req_ready,
  output logic                                    vfy_req_op,
  output logic [VFY_ID_BITS-1:0]                  vfy_req_id,
  output logic [VFY_LEVEL_BITS-1:0]               vfy_req_level,
  output logic [VFY_ADDR_BITS-1:0]                vfy_req_addr,
  output logic [LINE_BITS-1:0]                    vfy_req_line,
  output logic [MAC_BITS-1:0]                     vfy_req_mac,
  output logic [NODE_CTR_BITS-1:0]                vfy_req_parent,
  input  logic                                    vfy_rsp_valid,
  input  logic [VFY_ID_BITS-1:0]                  vfy_rsp_id,
  input  logic                                    vfy_rsp_pass,
  input  logic [MAC_BITS-1:0]                     vfy_rsp_mac,

  // Metadata port
  output logic                                    mdp_req_valid,
  output logic                                    mdp_req_write,
  output logic [MDP_ADDR_BITS-1:0]                mdp_req_addr,
  output logic [MDP_ID_BITS-1:0]                  mdp_req_id,
  output logic [LINE_BITS-1:0]                    mdp_req_wdata,
  input  logic                                    mdp_req_credit,
  input  logic                                    mdp_rsp_valid,
  input  logic [MDP_ID_BITS-1:0]                  mdp_rsp_id,
  input  logic [LINE_BITS-1:0]                    mdp_rsp_rdata,
  input  logic                                    mdp_rsp_error
);

endmodule
