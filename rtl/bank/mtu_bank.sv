// ============================================================================
// mtu_bank.sv
// Bank partition: key-ID cache, counter cache, miss buffers
// ============================================================================

module mtu_bank
  import mtu_pkg::*;
#(
  parameter int MISS_BUFFERS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Scan
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [BANK_SCAN_CHAINS-1:0]  scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]  scan_out,

  // Configuration and status
  input  logic                         cfg_enable,
  input  logic                         cfg_kid_inval_valid,
  input  logic                         cfg_kid_inval_all,
  input  logic [PAGE_BITS-1:0]         cfg_kid_inval_page,
  output logic                         cfg_kid_inval_done,
  output logic                         cfg_ready,

  // Lookup requests from the crossbar
  input  logic                         req_valid,
  input  logic                         req_write,
  input  logic                         req_fresh,
  input  logic                         req_out_of_range,
  input  logic [PAGE_BITS-1:0]         req_page,
  input  logic [LINE_IN_PAGE-1:0]      req_line,
  input  logic [TENANT_BITS-1:0]       req_tenant,
  input  logic [TAG_BITS-1:0]          req_tag,
  output logic                         req_credit,

  // Responses to the merge
  output logic                         rsp_valid,
  output logic                         rsp_write,
  output logic                         rsp_fixed,
  output logic [TAG_BITS-1:0]          rsp_tag,
  output logic [KEY_SLOT_BITS-1:0]     rsp_key_slot,
  output logic [MAJOR_BITS-1:0]        rsp_major,
  output logic [MINOR_BITS-1:0]        rsp_minor,
  output logic [STATUS_BITS-1:0]       rsp_status,
  output logic                         rsp_reencrypt,
  input  logic                         rsp_credit,

  // Misses to the walker
  output logic                         miss_valid,
  output logic                         miss_key,
  output logic [PAGE_BITS-1:0]         miss_page,
  output logic [BUFFER_ID_BITS-1:0]    miss_buffer,
  input  logic                         miss_credit,

  // Fills from the walker
  input  logic                         fill_valid,
  input  logic                         fill_key,
  input  logic                         fill_error,
  input  logic                         fill_beat,
  input  logic [BUFFER_ID_BITS-1:0]    fill_buffer,
  input  logic [BEAT_BITS-1:0]         fill_data,

  // Dirty leaf write-back
  output logic                         wb_req_valid,
  output logic [PAGE_BITS-1:0]         wb_req_page,
  input  logic                         wb_grant,
  output logic                         wb_valid,
  output logic                         wb_beat,
  output logic [BEAT_BITS-1:0]         wb_data
);

endmodule
