// ============================================================================
// mtu_top.sv
// Key and counter translation unit, top level
// ============================================================================

module mtu_top
  import mtu_pkg::*;
(
  // Core clock and reset
  input  logic                        clk,
  input  logic                        rst_n,

  // Read requests (west)
  input  logic                        cxl_rd_req_valid,
  output logic                        cxl_rd_req_ready,
  input  logic [ADDR_BITS-1:0]        cxl_rd_req_addr,
  input  logic [TENANT_BITS-1:0]      cxl_rd_req_tenant,
  input  logic [TAG_BITS-1:0]         cxl_rd_req_tag,

  // Write requests (west)
  input  logic                        cxl_wr_req_valid,
  output logic                        cxl_wr_req_ready,
  input  logic [ADDR_BITS-1:0]        cxl_wr_req_addr,
  input  logic [TENANT_BITS-1:0]      cxl_wr_req_tenant,
  input  logic [TAG_BITS-1:0]         cxl_wr_req_tag,

  // Read responses (north)
  output logic                        cxl_rd_rsp_valid,
  input  logic                        cxl_rd_rsp_ready,
  output logic [TAG_BITS-1:0]         cxl_rd_rsp_tag,
  output logic [KEY_SLOT_BITS-1:0]    cxl_rd_rsp_key_slot,
  output logic [MAJOR_BITS-1:0]       cxl_rd_rsp_major,
  output logic [MINOR_BITS-1:0]       cxl_rd_rsp_minor,
  output logic [STATUS_BITS-1:0]      cxl_rd_rsp_status,
  output logic                        cxl_rd_rsp_reencrypt,

  // Write responses (north)
  output logic                        cxl_wr_rsp_valid,
  input  logic                        cxl_wr_rsp_ready,
  output logic [TAG_BITS-1:0]         cxl_wr_rsp_tag,
  output logic [KEY_SLOT_BITS-1:0]    cxl_wr_rsp_key_slot,
  output logic [MAJOR_BITS-1:0]       cxl_wr_rsp_major,
  output logic [MINOR_BITS-1:0]       cxl_wr_rsp_minor,
  output logic [STATUS_BITS-1:0]      cxl_wr_rsp_status,
  output logic                        cxl_wr_rsp_reencrypt,

  // Verify port to the crypto engine (north)
  output logic                        vfy_req_valid,
  input  logic                        vfy_req_ready,
  output logic                        vfy_req_op,
  output logic [VFY_ID_BITS-1:0]      vfy_req_id,
  output logic [VFY_LEVEL_BITS-1:0]   vfy_req_level,
  output logic [VFY_ADDR_BITS-1:0]    vfy_req_addr,
  output logic [LINE_BITS-1:0]        vfy_req_line,
  output logic [MAC_BITS-1:0]         vfy_req_mac,
  output logic [NODE_CTR_BITS-1:0]    vfy_req_parent,
  input  logic                        vfy_rsp_valid,
  input  logic [VFY_ID_BITS-1:0]      vfy_rsp_id,
  input  logic                        vfy_rsp_pass,
  input  logic [MAC_BITS-1:0]         vfy_rsp_mac,

  // Metadata port to the DRAM scheduler (east)
  output logic                        mdp_req_valid,
  output logic                        mdp_req_write,
  output logic [MDP_ADDR_BITS-1:0]    mdp_req_addr,
  output logic [MDP_ID_BITS-1:0]      mdp_req_id,
  output logic [LINE_BITS-1:0]        mdp_req_wdata,
  input  logic                        mdp_req_credit,
  input  logic                        mdp_rsp_valid,
  input  logic [MDP_ID_BITS-1:0]      mdp_rsp_id,
  input  logic [LINE_BITS-1:0]        mdp_rsp_rdata,
  input  logic                        mdp_rsp_error,

  // APB (south)
  input  logic                        apb_pclk,
  input  logic                        apb_presetn,
  input  logic                        apb_psel,
  input  logic                        apb_penable,
  input  logic                        apb_pwrite,
  input  logic [11:0]                 apb_paddr,
  input  logic [31:0]                 apb_pwdata,
  output logic [31:0]                 apb_prdata,
  output logic                        apb_pready,
  output logic                        apb_pslverr,
  output logic                        apb_irq,

  // Scan (south)
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

endmodule
