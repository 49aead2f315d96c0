// ============================================================================
// mtu_apb_regs.sv
// APB registers across the APB and core clock domains
// ============================================================================

module mtu_apb_regs
  import mtu_pkg::*;
(
  // Core domain
  input  logic                          clk,
  input  logic                          rst_n,

  // APB domain
  input  logic                          apb_pclk,
  input  logic                          apb_rst_n,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,
  output logic                          apb_irq,

  // Start-up
  input  logic [BANKS-1:0]              bank_ready,
  output logic                          init_done,

  // Bank configuration
  output logic                          cfg_enable,
  output logic                          cfg_kid_inval_valid,
  output logic                          cfg_kid_inval_all,
  output logic [PAGE_BITS-1:0]          cfg_kid_inval_page,
  input  logic [BANKS-1:0]              bank_kid_inval_done,
  output logic                          cfg_drop_valid,
  input  logic [BANKS-1:0]              bank_drop_done,
  input  logic [BANKS-1:0]              bank_idle,

  // Tree unit
  output logic                          root_write_valid,
  output logic [3:0]                    root_write_index,
  output logic [NODE_CTR_BITS-1:0]      root_write_data,
  output logic [3:0]                    root_read_index,
  input  logic [NODE_CTR_BITS-1:0]      root_read_data,
  input  logic                          tree_idle,
  input  logic                          event_integrity,
  input  logic [PAGE_BITS-1:0]          event_integrity_leaf,
  input  logic                          event_walk,

  // Responses sent, index 0 read and 1 write
  input  logic [1:0]                    sent,
  input  logic [1:0]                    sent_integrity,
  input  logic [1:0]                    sent_retry
);

  logic        cross_request;
  logic        cross_write;
  logic [9:0]  cross_address;
  logic [31:0] cross_write_data;
  logic        core_acknowledge;
  logic [31:0] core_read_data;
  logic        core_error;
  logic        core_irq;

  // --------------------------------------------------------------------------
  // APB domain
  // --------------------------------------------------------------------------
  mtu_apb_slave u_apb_slave (
    .pclk             (apb_pclk),
    .rst_n            (apb_rst_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .irq              (apb_irq),
    .cross_request    (cross_request),
    .cross_write      (cross_write),
    .cross_address    (cross_address),
    .cross_write_data (cross_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_error       (core_error),
    .core_in_reset    (~rst_n),
    .core_irq         (core_irq)
  );

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------
  mtu_core_regs u_core_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cross_request        (cross_request),
    .cross_write          (cross_write),
    .cross_address        (cross_address),
    .cross_write_data     (cross_write_data),
    .core_acknowledge     (core_acknowledge),
    .core_read_data       (core_read_data),
    .core_error           (core_error),
    .core_irq             (core_irq),
    .bank_ready           (bank_ready),
    .init_done            (init_done),
    .cfg_enable           (cfg_enable),
    .cfg_kid_inval_valid  (cfg_kid_inval_valid),
    .cfg_kid_inval_all    (cfg_kid_inval_all),
    .cfg_kid_inval_page   (cfg_kid_inval_page),
    .bank_kid_inval_done  (bank_kid_inval_done),
    .cfg_drop_valid       (cfg_drop_valid),
    .bank_drop_done       (bank_drop_done),
    .bank_idle            (bank_idle),
    .root_write_valid     (root_write_valid),
    .root_write_index     (root_write_index),
    .root_write_data      (root_write_data),
    .root_read_index      (root_read_index),
    .root_read_data       (root_read_data),
    .tree_idle            (tree_idle),
    .event_integrity      (event_integrity),
    .event_integrity_leaf (event_integrity_leaf),
    .event_walk           (event_walk),
    .sent                 (sent),
    .sent_integrity       (sent_integrity),
    .sent_retry           (sent_retry)
  );

endmodule
