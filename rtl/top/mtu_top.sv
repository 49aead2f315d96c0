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

  localparam int QUEUE_SLOTS = 4;

  // ==========================================================================
  // Signals
  // ==========================================================================
  // Resets
  logic              core_rst_n;
  logic              port_rst_n;
  logic              apb_rst_n;
  logic [BANKS-1:0]  bank_rst_n;

  // Read queue
  logic                                      rd_ready;
  logic [QUEUE_SLOTS-1:0]                    rd_fresh;
  logic [QUEUE_SLOTS-1:0]                    rd_out_of_range;
  logic [QUEUE_SLOTS-1:0][PAGE_BITS-1:0]     rd_page;
  logic [QUEUE_SLOTS-1:0][LINE_IN_PAGE-1:0]  rd_line;
  logic [QUEUE_SLOTS-1:0][TENANT_BITS-1:0]   rd_tenant;
  logic [QUEUE_SLOTS-1:0][TAG_BITS-1:0]      rd_tag;
  logic [BANKS-1:0][QUEUE_SLOTS-1:0]         rd_offer;
  logic [QUEUE_SLOTS-1:0]                    rd_allocate;
  logic [QUEUE_SLOTS-1:0]                    rd_take;

  // Write queue
  logic                                      wr_ready;
  logic [QUEUE_SLOTS-1:0]                    wr_fresh;
  logic [QUEUE_SLOTS-1:0]                    wr_out_of_range;
  logic [QUEUE_SLOTS-1:0][PAGE_BITS-1:0]     wr_page;
  logic [QUEUE_SLOTS-1:0][LINE_IN_PAGE-1:0]  wr_line;
  logic [QUEUE_SLOTS-1:0][TENANT_BITS-1:0]   wr_tenant;
  logic [QUEUE_SLOTS-1:0][TAG_BITS-1:0]      wr_tag;
  logic [BANKS-1:0][QUEUE_SLOTS-1:0]         wr_offer;
  logic [QUEUE_SLOTS-1:0]                    wr_allocate;
  logic [QUEUE_SLOTS-1:0]                    wr_take;

  // Bank requests
  logic [BANKS-1:0]                    req_valid;
  logic [BANKS-1:0]                    req_write;
  logic [BANKS-1:0]                    req_fresh;
  logic [BANKS-1:0]                    req_out_of_range;
  logic [BANKS-1:0][PAGE_BITS-1:0]     req_page;
  logic [BANKS-1:0][LINE_IN_PAGE-1:0]  req_line;
  logic [BANKS-1:0][TENANT_BITS-1:0]   req_tenant;
  logic [BANKS-1:0][TAG_BITS-1:0]      req_tag;
  logic [BANKS-1:0]                    req_credit;

  // Bank responses
  logic [BANKS-1:0]                     rsp_valid;
  logic [BANKS-1:0]                     rsp_write;
  logic [BANKS-1:0]                     rsp_fixed;
  logic [BANKS-1:0][TAG_BITS-1:0]       rsp_tag;
  logic [BANKS-1:0][KEY_SLOT_BITS-1:0]  rsp_key_slot;
  logic [BANKS-1:0][MAJOR_BITS-1:0]     rsp_major;
  logic [BANKS-1:0][MINOR_BITS-1:0]     rsp_minor;
  logic [BANKS-1:0][STATUS_BITS-1:0]    rsp_status;
  logic [BANKS-1:0]                     rsp_reencrypt;
  logic [BANKS-1:0]                     rsp_credit;

  // Port responses, index 0 read and 1 write
  logic [1:0]                     port_valid;
  logic [1:0]                     port_ready;
  logic [1:0][TAG_BITS-1:0]       port_tag;
  logic [1:0][KEY_SLOT_BITS-1:0]  port_key_slot;
  logic [1:0][MAJOR_BITS-1:0]     port_major;
  logic [1:0][MINOR_BITS-1:0]     port_minor;
  logic [1:0][STATUS_BITS-1:0]    port_status;
  logic [1:0]                     port_reencrypt;
  logic [1:0]                     fresh_ok;
  logic [1:0]                     sent;
  logic [1:0]                     sent_integrity;
  logic [1:0]                     sent_retry;

  // Misses, fills and write-backs
  logic [BANKS-1:0]                      miss_valid;
  logic [BANKS-1:0]                      miss_key;
  logic [BANKS-1:0][PAGE_BITS-1:0]       miss_page;
  logic [BANKS-1:0][BUFFER_ID_BITS-1:0]  miss_buffer;
  logic [BANKS-1:0]                      miss_credit;
  logic [BANKS-1:0]                      fill_valid;
  logic [BANKS-1:0]                      fill_key;
  logic [BANKS-1:0]                      fill_error;
  logic [BANKS-1:0]                      fill_beat;
  logic [BANKS-1:0][BUFFER_ID_BITS-1:0]  fill_buffer;
  logic [BANKS-1:0][BEAT_BITS-1:0]       fill_data;
  logic [BANKS-1:0]                      wb_req_valid;
  logic [BANKS-1:0][PAGE_BITS-1:0]       wb_req_page;
  logic [BANKS-1:0]                      wb_grant;
  logic [BANKS-1:0]                      wb_valid;
  logic [BANKS-1:0]                      wb_beat;
  logic [BANKS-1:0][BEAT_BITS-1:0]       wb_data;

  // Configuration
  logic                  init_done;
  logic                  cfg_enable;
  logic                  cfg_kid_inval_valid;
  logic                  cfg_kid_inval_all;
  logic [PAGE_BITS-1:0]  cfg_kid_inval_page;
  logic [BANKS-1:0]      cfg_kid_inval_done;
  logic [BANKS-1:0]      cfg_ready;
  logic                  cfg_drop_valid;
  logic [BANKS-1:0]      cfg_drop_done;
  logic [BANKS-1:0]      cfg_idle;

  // Tree control and events
  logic                      root_write_valid;
  logic [3:0]                root_write_index;
  logic [NODE_CTR_BITS-1:0]  root_write_data;
  logic [3:0]                root_read_index;
  logic [NODE_CTR_BITS-1:0]  root_read_data;
  logic                      tree_idle;
  logic                      event_integrity;
  logic [PAGE_BITS-1:0]      event_integrity_leaf;
  logic                      event_walk;
  logic                      event_writeback;
  logic                      tree_vfy_req_valid;
  logic                      tree_mdp_req_valid;

  // ==========================================================================
  // Resets
  // ==========================================================================
  mtu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  // A copy of the core reset for the valid and ready outputs only, so that
  // they do not wait for the reset tree of the whole core
  mtu_reset_sync u_port_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (port_rst_n)
  );

  mtu_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (apb_rst_n)
  );

  mtu_reset_pipe u_bank_reset_0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .bank_rst_n (bank_rst_n[0])
  );

  mtu_reset_pipe u_bank_reset_1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .bank_rst_n (bank_rst_n[1])
  );

  mtu_reset_pipe u_bank_reset_2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .bank_rst_n (bank_rst_n[2])
  );

  mtu_reset_pipe u_bank_reset_3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .bank_rst_n (bank_rst_n[3])
  );

  // ==========================================================================
  // Request queues
  // ==========================================================================
  mtu_req_queue #(
    .SLOTS (QUEUE_SLOTS)
  ) u_rd_queue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .accept_enable     (init_done),
    .in_valid          (cxl_rd_req_valid),
    .in_ready          (rd_ready),
    .in_addr           (cxl_rd_req_addr),
    .in_tenant         (cxl_rd_req_tenant),
    .in_tag            (cxl_rd_req_tag),
    .slot_fresh        (rd_fresh),
    .slot_out_of_range (rd_out_of_range),
    .slot_page         (rd_page),
    .slot_line         (rd_line),
    .slot_tenant       (rd_tenant),
    .slot_tag          (rd_tag),
    .offer             (rd_offer),
    .allocate          (rd_allocate),
    .take              (rd_take)
  );

  mtu_req_queue #(
    .SLOTS (QUEUE_SLOTS)
  ) u_wr_queue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .accept_enable     (init_done),
    .in_valid          (cxl_wr_req_valid),
    .in_ready          (wr_ready),
    .in_addr           (cxl_wr_req_addr),
    .in_tenant         (cxl_wr_req_tenant),
    .in_tag            (cxl_wr_req_tag),
    .slot_fresh        (wr_fresh),
    .slot_out_of_range (wr_out_of_range),
    .slot_page         (wr_page),
    .slot_line         (wr_line),
    .slot_tenant       (wr_tenant),
    .slot_tag          (wr_tag),
    .offer             (wr_offer),
    .allocate          (wr_allocate),
    .take              (wr_take)
  );

  // Drop ready with the asynchronous reset assertion, before the first clock
  // edge of the reset
  assign cxl_rd_req_ready = rd_ready & port_rst_n;
  assign cxl_wr_req_ready = wr_ready & port_rst_n;

  // ==========================================================================
  // Crossbar
  // ==========================================================================
  mtu_crossbar #(
    .SLOTS (QUEUE_SLOTS)
  ) u_crossbar (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .rd_fresh         (rd_fresh),
    .rd_out_of_range  (rd_out_of_range),
    .rd_page          (rd_page),
    .rd_line          (rd_line),
    .rd_tenant        (rd_tenant),
    .rd_tag           (rd_tag),
    .rd_offer         (rd_offer),
    .rd_allocate      (rd_allocate),
    .rd_take          (rd_take),
    .wr_fresh         (wr_fresh),
    .wr_out_of_range  (wr_out_of_range),
    .wr_page          (wr_page),
    .wr_line          (wr_line),
    .wr_tenant        (wr_tenant),
    .wr_tag           (wr_tag),
    .wr_offer         (wr_offer),
    .wr_allocate      (wr_allocate),
    .wr_take          (wr_take),
    .fresh_ok         (fresh_ok),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_fresh        (req_fresh),
    .req_out_of_range (req_out_of_range),
    .req_page         (req_page),
    .req_line         (req_line),
    .req_tenant       (req_tenant),
    .req_tag          (req_tag),
    .req_credit       (req_credit)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================
  mtu_bank u_bank_0 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[0]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0]),
    .cfg_enable          (cfg_enable),
    .cfg_kid_inval_valid (cfg_kid_inval_valid),
    .cfg_kid_inval_all   (cfg_kid_inval_all),
    .cfg_kid_inval_page  (cfg_kid_inval_page),
    .cfg_kid_inval_done  (cfg_kid_inval_done[0]),
    .cfg_ready           (cfg_ready[0]),
    .cfg_drop_valid      (cfg_drop_valid),
    .cfg_drop_done       (cfg_drop_done[0]),
    .cfg_idle            (cfg_idle[0]),
    .req_valid           (req_valid[0]),
    .req_write           (req_write[0]),
    .req_fresh           (req_fresh[0]),
    .req_out_of_range    (req_out_of_range[0]),
    .req_page            (req_page[0]),
    .req_line            (req_line[0]),
    .req_tenant          (req_tenant[0]),
    .req_tag             (req_tag[0]),
    .req_credit          (req_credit[0]),
    .rsp_valid           (rsp_valid[0]),
    .rsp_write           (rsp_write[0]),
    .rsp_fixed           (rsp_fixed[0]),
    .rsp_tag             (rsp_tag[0]),
    .rsp_key_slot        (rsp_key_slot[0]),
    .rsp_major           (rsp_major[0]),
    .rsp_minor           (rsp_minor[0]),
    .rsp_status          (rsp_status[0]),
    .rsp_reencrypt       (rsp_reencrypt[0]),
    .rsp_credit          (rsp_credit[0]),
    .miss_valid          (miss_valid[0]),
    .miss_key            (miss_key[0]),
    .miss_page           (miss_page[0]),
    .miss_buffer         (miss_buffer[0]),
    .miss_credit         (miss_credit[0]),
    .fill_valid          (fill_valid[0]),
    .fill_key            (fill_key[0]),
    .fill_error          (fill_error[0]),
    .fill_beat           (fill_beat[0]),
    .fill_buffer         (fill_buffer[0]),
    .fill_data           (fill_data[0]),
    .wb_req_valid        (wb_req_valid[0]),
    .wb_req_page         (wb_req_page[0]),
    .wb_grant            (wb_grant[0]),
    .wb_valid            (wb_valid[0]),
    .wb_beat             (wb_beat[0]),
    .wb_data             (wb_data[0])
  );

  mtu_bank u_bank_1 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[1]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4]),
    .cfg_enable          (cfg_enable),
    .cfg_kid_inval_valid (cfg_kid_inval_valid),
    .cfg_kid_inval_all   (cfg_kid_inval_all),
    .cfg_kid_inval_page  (cfg_kid_inval_page),
    .cfg_kid_inval_done  (cfg_kid_inval_done[1]),
    .cfg_ready           (cfg_ready[1]),
    .cfg_drop_valid      (cfg_drop_valid),
    .cfg_drop_done       (cfg_drop_done[1]),
    .cfg_idle            (cfg_idle[1]),
    .req_valid           (req_valid[1]),
    .req_write           (req_write[1]),
    .req_fresh           (req_fresh[1]),
    .req_out_of_range    (req_out_of_range[1]),
    .req_page            (req_page[1]),
    .req_line            (req_line[1]),
    .req_tenant          (req_tenant[1]),
    .req_tag             (req_tag[1]),
    .req_credit          (req_credit[1]),
    .rsp_valid           (rsp_valid[1]),
    .rsp_write           (rsp_write[1]),
    .rsp_fixed           (rsp_fixed[1]),
    .rsp_tag             (rsp_tag[1]),
    .rsp_key_slot        (rsp_key_slot[1]),
    .rsp_major           (rsp_major[1]),
    .rsp_minor           (rsp_minor[1]),
    .rsp_status          (rsp_status[1]),
    .rsp_reencrypt       (rsp_reencrypt[1]),
    .rsp_credit          (rsp_credit[1]),
    .miss_valid          (miss_valid[1]),
    .miss_key            (miss_key[1]),
    .miss_page           (miss_page[1]),
    .miss_buffer         (miss_buffer[1]),
    .miss_credit         (miss_credit[1]),
    .fill_valid          (fill_valid[1]),
    .fill_key            (fill_key[1]),
    .fill_error          (fill_error[1]),
    .fill_beat           (fill_beat[1]),
    .fill_buffer         (fill_buffer[1]),
    .fill_data           (fill_data[1]),
    .wb_req_valid        (wb_req_valid[1]),
    .wb_req_page         (wb_req_page[1]),
    .wb_grant            (wb_grant[1]),
    .wb_valid            (wb_valid[1]),
    .wb_beat             (wb_beat[1]),
    .wb_data             (wb_data[1])
  );

  mtu_bank u_bank_2 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[2]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8]),
    .cfg_enable          (cfg_enable),
    .cfg_kid_inval_valid (cfg_kid_inval_valid),
    .cfg_kid_inval_all   (cfg_kid_inval_all),
    .cfg_kid_inval_page  (cfg_kid_inval_page),
    .cfg_kid_inval_done  (cfg_kid_inval_done[2]),
    .cfg_ready           (cfg_ready[2]),
    .cfg_drop_valid      (cfg_drop_valid),
    .cfg_drop_done       (cfg_drop_done[2]),
    .cfg_idle            (cfg_idle[2]),
    .req_valid           (req_valid[2]),
    .req_write           (req_write[2]),
    .req_fresh           (req_fresh[2]),
    .req_out_of_range    (req_out_of_range[2]),
    .req_page            (req_page[2]),
    .req_line            (req_line[2]),
    .req_tenant          (req_tenant[2]),
    .req_tag             (req_tag[2]),
    .req_credit          (req_credit[2]),
    .rsp_valid           (rsp_valid[2]),
    .rsp_write           (rsp_write[2]),
    .rsp_fixed           (rsp_fixed[2]),
    .rsp_tag             (rsp_tag[2]),
    .rsp_key_slot        (rsp_key_slot[2]),
    .rsp_major           (rsp_major[2]),
    .rsp_minor           (rsp_minor[2]),
    .rsp_status          (rsp_status[2]),
    .rsp_reencrypt       (rsp_reencrypt[2]),
    .rsp_credit          (rsp_credit[2]),
    .miss_valid          (miss_valid[2]),
    .miss_key            (miss_key[2]),
    .miss_page           (miss_page[2]),
    .miss_buffer         (miss_buffer[2]),
    .miss_credit         (miss_credit[2]),
    .fill_valid          (fill_valid[2]),
    .fill_key            (fill_key[2]),
    .fill_error          (fill_error[2]),
    .fill_beat           (fill_beat[2]),
    .fill_buffer         (fill_buffer[2]),
    .fill_data           (fill_data[2]),
    .wb_req_valid        (wb_req_valid[2]),
    .wb_req_page         (wb_req_page[2]),
    .wb_grant            (wb_grant[2]),
    .wb_valid            (wb_valid[2]),
    .wb_beat             (wb_beat[2]),
    .wb_data             (wb_data[2])
  );

  mtu_bank u_bank_3 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[3]),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12]),
    .cfg_enable          (cfg_enable),
    .cfg_kid_inval_valid (cfg_kid_inval_valid),
    .cfg_kid_inval_all   (cfg_kid_inval_all),
    .cfg_kid_inval_page  (cfg_kid_inval_page),
    .cfg_kid_inval_done  (cfg_kid_inval_done[3]),
    .cfg_ready           (cfg_ready[3]),
    .cfg_drop_valid      (cfg_drop_valid),
    .cfg_drop_done       (cfg_drop_done[3]),
    .cfg_idle            (cfg_idle[3]),
    .req_valid           (req_valid[3]),
    .req_write           (req_write[3]),
    .req_fresh           (req_fresh[3]),
    .req_out_of_range    (req_out_of_range[3]),
    .req_page            (req_page[3]),
    .req_line            (req_line[3]),
    .req_tenant          (req_tenant[3]),
    .req_tag             (req_tag[3]),
    .req_credit          (req_credit[3]),
    .rsp_valid           (rsp_valid[3]),
    .rsp_write           (rsp_write[3]),
    .rsp_fixed           (rsp_fixed[3]),
    .rsp_tag             (rsp_tag[3]),
    .rsp_key_slot        (rsp_key_slot[3]),
    .rsp_major           (rsp_major[3]),
    .rsp_minor           (rsp_minor[3]),
    .rsp_status          (rsp_status[3]),
    .rsp_reencrypt       (rsp_reencrypt[3]),
    .rsp_credit          (rsp_credit[3]),
    .miss_valid          (miss_valid[3]),
    .miss_key            (miss_key[3]),
    .miss_page           (miss_page[3]),
    .miss_buffer         (miss_buffer[3]),
    .miss_credit         (miss_credit[3]),
    .fill_valid          (fill_valid[3]),
    .fill_key            (fill_key[3]),
    .fill_error          (fill_error[3]),
    .fill_beat           (fill_beat[3]),
    .fill_buffer         (fill_buffer[3]),
    .fill_data           (fill_data[3]),
    .wb_req_valid        (wb_req_valid[3]),
    .wb_req_page         (wb_req_page[3]),
    .wb_grant            (wb_grant[3]),
    .wb_valid            (wb_valid[3]),
    .wb_beat             (wb_beat[3]),
    .wb_data             (wb_data[3])
  );

  // ==========================================================================
  // Response merge
  // ==========================================================================
  mtu_rsp_merge u_rsp_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_mode      (scan_mode),
    .bank_valid     (rsp_valid),
    .bank_write     (rsp_write),
    .bank_fixed     (rsp_fixed),
    .bank_tag       (rsp_tag),
    .bank_key_slot  (rsp_key_slot),
    .bank_major     (rsp_major),
    .bank_minor     (rsp_minor),
    .bank_status    (rsp_status),
    .bank_reencrypt (rsp_reencrypt),
    .bank_credit    (rsp_credit),
    .rsp_valid      (port_valid),
    .rsp_ready      (port_ready),
    .rsp_tag        (port_tag),
    .rsp_key_slot   (port_key_slot),
    .rsp_major      (port_major),
    .rsp_minor      (port_minor),
    .rsp_status     (port_status),
    .rsp_reencrypt  (port_reencrypt),
    .fresh_ok       (fresh_ok),
    .sent           (sent),
    .sent_integrity (sent_integrity),
    .sent_retry     (sent_retry)
  );

  assign port_ready = {cxl_wr_rsp_ready, cxl_rd_rsp_ready};

  // Valid drops with the reset assertion like ready
  assign cxl_rd_rsp_valid     = port_valid[0] & port_rst_n;
  assign cxl_rd_rsp_tag       = port_tag[0];
  assign cxl_rd_rsp_key_slot  = port_key_slot[0];
  assign cxl_rd_rsp_major     = port_major[0];
  assign cxl_rd_rsp_minor     = port_minor[0];
  assign cxl_rd_rsp_status    = port_status[0];
  assign cxl_rd_rsp_reencrypt = port_reencrypt[0];

  assign cxl_wr_rsp_valid     = port_valid[1] & port_rst_n;
  assign cxl_wr_rsp_tag       = port_tag[1];
  assign cxl_wr_rsp_key_slot  = port_key_slot[1];
  assign cxl_wr_rsp_major     = port_major[1];
  assign cxl_wr_rsp_minor     = port_minor[1];
  assign cxl_wr_rsp_status    = port_status[1];
  assign cxl_wr_rsp_reencrypt = port_reencrypt[1];

  // ==========================================================================
  // APB registers
  // ==========================================================================
  mtu_apb_regs u_apb_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .apb_pclk             (apb_pclk),
    .apb_rst_n            (apb_rst_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq),
    .bank_ready           (cfg_ready),
    .init_done            (init_done),
    .cfg_enable           (cfg_enable),
    .cfg_kid_inval_valid  (cfg_kid_inval_valid),
    .cfg_kid_inval_all    (cfg_kid_inval_all),
    .cfg_kid_inval_page   (cfg_kid_inval_page),
    .bank_kid_inval_done  (cfg_kid_inval_done),
    .cfg_drop_valid       (cfg_drop_valid),
    .bank_drop_done       (cfg_drop_done),
    .bank_idle            (cfg_idle),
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

  // ==========================================================================
  // Tree unit
  // ==========================================================================
  mtu_tree u_tree (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_mode            (scan_mode),
    .enable               (cfg_enable),
    .root_write_valid     (root_write_valid),
    .root_write_index     (root_write_index),
    .root_write_data      (root_write_data),
    .root_read_index      (root_read_index),
    .root_read_data       (root_read_data),
    .idle                 (tree_idle),
    .event_integrity      (event_integrity),
    .event_integrity_leaf (event_integrity_leaf),
    .event_walk           (event_walk),
    .event_writeback      (event_writeback),
    .miss_valid           (miss_valid),
    .miss_key             (miss_key),
    .miss_page            (miss_page),
    .miss_buffer          (miss_buffer),
    .miss_credit          (miss_credit),
    .fill_valid           (fill_valid),
    .fill_key             (fill_key),
    .fill_error           (fill_error),
    .fill_beat            (fill_beat),
    .fill_buffer          (fill_buffer),
    .fill_data            (fill_data),
    .wb_req_valid         (wb_req_valid),
    .wb_req_page          (wb_req_page),
    .wb_grant             (wb_grant),
    .wb_valid             (wb_valid),
    .wb_beat              (wb_beat),
    .wb_data              (wb_data),
    .vfy_req_valid        (tree_vfy_req_valid),
    .vfy_req_ready        (vfy_req_ready),
    .vfy_req_op           (vfy_req_op),
    .vfy_req_id           (vfy_req_id),
    .vfy_req_level        (vfy_req_level),
    .vfy_req_addr         (vfy_req_addr),
    .vfy_req_line         (vfy_req_line),
    .vfy_req_mac          (vfy_req_mac),
    .vfy_req_parent       (vfy_req_parent),
    .vfy_rsp_valid        (vfy_rsp_valid),
    .vfy_rsp_id           (vfy_rsp_id),
    .vfy_rsp_pass         (vfy_rsp_pass),
    .vfy_rsp_mac          (vfy_rsp_mac),
    .mdp_req_valid        (tree_mdp_req_valid),
    .mdp_req_write        (mdp_req_write),
    .mdp_req_addr         (mdp_req_addr),
    .mdp_req_id           (mdp_req_id),
    .mdp_req_wdata        (mdp_req_wdata),
    .mdp_req_credit       (mdp_req_credit),
    .mdp_rsp_valid        (mdp_rsp_valid),
    .mdp_rsp_id           (mdp_rsp_id),
    .mdp_rsp_rdata        (mdp_rsp_rdata),
    .mdp_rsp_error        (mdp_rsp_error)
  );

  // Drop the request valids with the asynchronous reset assertion, ahead of
  // the tree's own synchronous reset
  assign vfy_req_valid = tree_vfy_req_valid & port_rst_n;
  assign mdp_req_valid = tree_mdp_req_valid & port_rst_n;

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The top's own chains are stitched after placement
  assign scan_out[TOP_SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS] = '0;

  // Write-backs have no statistics register
  logic  unused_top;
  assign unused_top = ^{scan_in[TOP_SCAN_CHAINS-1:BANKS*BANK_SCAN_CHAINS], event_writeback};

endmodule
