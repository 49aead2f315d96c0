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

  import mtu_tree_pkg::*;

  // ------------------------------------------------------------------------
  // Interconnect
  // ------------------------------------------------------------------------
  logic                         key_read_request;
  logic [MDP_ADDR_BITS-1:0]     key_read_address;
  logic [MDP_ID_BITS-1:0]       key_read_id;
  logic                         key_read_grant;
  logic                         key_fill_valid;
  logic [BANK_BITS-1:0]         key_fill_bank;
  logic [BUFFER_ID_BITS-1:0]    key_fill_buffer;
  logic                         key_fill_error;
  logic [KEY_ENTRY_BITS-1:0]    key_fill_entry;
  logic [PAGE_BITS-1:0]         key_fill_page;
  logic                         leaf_valid;
  logic [PAGE_BITS-1:0]         leaf_page;
  logic [BUFFER_ID_BITS-1:0]    leaf_buffer;
  logic                         leaf_take;
  logic                         intake_idle;

  logic                         response_valid;
  logic [MDP_ID_BITS-1:0]       response_id;
  logic                         response_error;
  logic [LINE_BITS-1:0]         response_data;
  logic                         write_request;
  logic [MDP_ADDR_BITS-1:0]     write_address;
  logic                         write_grant;
  logic                         walk_read_request;
  logic [MDP_ADDR_BITS-1:0]     walk_read_address;
  logic [MDP_ID_BITS-1:0]       walk_read_id;
  logic                         walk_read_grant;

  logic [WB_BUFFERS-1:0]        buffer_hit;
  logic [WB_BUFFERS-1:0]        buffer_free;
  logic                         wb_walk_start;
  logic [KIND_BITS-1:0]         wb_walk_target;
  logic                         wb_walk_zero;
  logic [PAGE_BITS-1:0]         wb_walk_page;
  logic                         wb_walk_done;
  logic                         wb_walk_error;
  logic [SET_BITS-1:0]          wb_walk_set;
  logic                         wb_walk_way;
  logic [KIND_BITS-1:0]         wb_walk_zero_kind;
  logic                         wb_op_valid;
  wb_op_t                       wb_op_type;
  logic [SET_BITS-1:0]          wb_op_set;
  logic                         wb_op_way;
  logic                         wb_op_grant;
  logic [LINE_BITS-1:0]         work_line;
  logic [LINE_BITS-1:0]         buffer_line;
  logic [VFY_LEVEL_BITS-1:0]    sign_level;
  logic [VFY_ADDR_BITS-1:0]     sign_address;
  logic [NODE_CTR_BITS-1:0]     sign_parent;
  logic                         sign_valid;
  logic                         root_bump;
  logic [3:0]                   root_bump_index;
  logic [NODE_CTR_BITS-1:0]     root_bump_value;
  logic                         root_unlock;
  logic                         counter_bumped;
  logic [KIND_BITS-1:0]         counter_bumped_kind;
  logic                         wb_started;
  logic                         wb_failed;
  logic [PAGE_BITS-1:0]         wb_page;
  logic                         wb_idle;

  logic                         lookup_valid;
  logic                         lookup_ready;
  logic [WALK_ID_BITS-1:0]      lookup_walk;
  lookup_mode_t                 lookup_mode;
  logic [KIND_BITS-1:0]         lookup_kind;
  logic [SET_BITS+NODE_TAG_BITS-1:0] lookup_index;
  logic [2:0]                   lookup_slot;
  logic [2:0]                   result_slot;
  logic                         result_valid;
  logic [WALK_ID_BITS-1:0]      result_walk;
  result_t                      result_code;
  logic                         result_way;
  logic [SET_BITS-1:0]          result_set;
  logic [3:0]                   root_walk_index;
  logic [NODE_CTR_BITS-1:0]     root_walk_value;
  logic                         root_walk_locked;
  logic                         land_valid;
  logic [SET_BITS-1:0]          land_set;
  logic                         land_way;
  logic                         walk_op_valid;
  walk_op_t                     walk_op_type;
  logic [SET_BITS-1:0]          walk_op_set;
  logic                         walk_op_way;
  logic                         walk_op_half;
  logic                         walk_op_grant;
  logic                         read_walk_op;
  walk_op_t                     read_walk_type;
  logic                         read_wb_op;
  wb_op_t                       read_wb_type;
  logic [LINE_BITS-1:0]         read_line;
  logic                         walk_fill_op;
  logic                         walk_fill_error;
  logic                         walk_fill_half;
  logic [PAGE_BITS-1:0]         walk_fill_page;
  logic [BUFFER_ID_BITS-1:0]    walk_fill_buffer;
  logic                         walk_fill_sent;
  logic                         cache_event;
  logic                         walker_idle;

  logic                         vfy_free;
  logic                         walk_vfy_load;
  logic [VFY_ID_BITS-1:0]       walk_vfy_id;
  logic [VFY_LEVEL_BITS-1:0]    walk_vfy_level;
  logic [VFY_ADDR_BITS-1:0]     walk_vfy_address;
  logic [MAC_BITS-1:0]          walk_vfy_mac;
  logic [NODE_CTR_BITS-1:0]     walk_vfy_parent;
  logic                         vfy_response_valid;
  logic [VFY_ID_BITS-1:0]       vfy_response_id;
  logic                         vfy_response_pass;
  logic [MAC_BITS-1:0]          vfy_response_mac;
  logic                         verify_valid;
  logic [SET_BITS-1:0]          verify_set;
  logic                         verify_way;
  logic                         verify_keep;

  logic                         fill_integrity_valid;
  logic [PAGE_BITS-1:0]         fill_integrity_page;

  // ------------------------------------------------------------------------
  // Bank misses and key table reads
  // ------------------------------------------------------------------------
  mtu_miss_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .miss_valid       (miss_valid),
    .miss_key         (miss_key),
    .miss_page        (miss_page),
    .miss_buffer      (miss_buffer),
    .miss_credit      (miss_credit),
    .key_read_request (key_read_request),
    .key_read_address (key_read_address),
    .key_read_id      (key_read_id),
    .key_read_grant   (key_read_grant),
    .response_valid   (response_valid),
    .response_id      (response_id),
    .response_error   (response_error),
    .response_data    (response_data),
    .key_fill_valid   (key_fill_valid),
    .key_fill_bank    (key_fill_bank),
    .key_fill_buffer  (key_fill_buffer),
    .key_fill_error   (key_fill_error),
    .key_fill_entry   (key_fill_entry),
    .key_fill_page    (key_fill_page),
    .leaf_valid       (leaf_valid),
    .leaf_page        (leaf_page),
    .leaf_buffer      (leaf_buffer),
    .leaf_take        (leaf_take),
    .idle             (intake_idle)
  );

  // ------------------------------------------------------------------------
  // Walks
  // ------------------------------------------------------------------------
  mtu_walker u_walker (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .leaf_valid         (leaf_valid),
    .leaf_page          (leaf_page),
    .leaf_buffer        (leaf_buffer),
    .leaf_take          (leaf_take),
    .buffer_hit         (buffer_hit),
    .buffer_free        (buffer_free),
    .wb_start           (wb_walk_start),
    .wb_target          (wb_walk_target),
    .wb_zero            (wb_walk_zero),
    .wb_page            (wb_walk_page),
    .wb_done            (wb_walk_done),
    .wb_error           (wb_walk_error),
    .wb_set             (wb_walk_set),
    .wb_way             (wb_walk_way),
    .wb_zero_kind       (wb_walk_zero_kind),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_walk        (lookup_walk),
    .lookup_mode        (lookup_mode),
    .lookup_kind        (lookup_kind),
    .lookup_index       (lookup_index),
    .lookup_slot        (lookup_slot),
    .result_valid       (result_valid),
    .result_walk        (result_walk),
    .result_code        (result_code),
    .result_way         (result_way),
    .result_set         (result_set),
    .result_slot        (result_slot),
    .root_index         (root_walk_index),
    .root_value         (root_walk_value),
    .root_locked        (root_walk_locked),
    .read_request       (walk_read_request),
    .read_address       (walk_read_address),
    .read_id            (walk_read_id),
    .read_grant         (walk_read_grant),
    .response_valid     (response_valid),
    .response_id        (response_id),
    .response_error     (response_error),
    .land_valid         (land_valid),
    .land_set           (land_set),
    .land_way           (land_way),
    .op_valid           (walk_op_valid),
    .op_type            (walk_op_type),
    .op_set             (walk_op_set),
    .op_way             (walk_op_way),
    .op_half            (walk_op_half),
    .op_grant           (walk_op_grant),
    .read_walk_op       (read_walk_op),
    .read_walk_type     (read_walk_type),
    .read_line          (read_line),
    .fill_op            (walk_fill_op),
    .fill_error         (walk_fill_error),
    .fill_half          (walk_fill_half),
    .fill_page          (walk_fill_page),
    .fill_buffer        (walk_fill_buffer),
    .fill_sent          (walk_fill_sent),
    .vfy_free           (vfy_free),
    .vfy_load           (walk_vfy_load),
    .vfy_load_id        (walk_vfy_id),
    .vfy_load_level     (walk_vfy_level),
    .vfy_load_address   (walk_vfy_address),
    .vfy_load_mac       (walk_vfy_mac),
    .vfy_load_parent    (walk_vfy_parent),
    .vfy_response_valid (vfy_response_valid),
    .vfy_response_id    (vfy_response_id),
    .vfy_response_pass  (vfy_response_pass),
    .verify_valid       (verify_valid),
    .verify_set         (verify_set),
    .verify_way         (verify_way),
    .verify_keep        (verify_keep),
    .cache_event        (cache_event),
    .root_unlocked      (root_unlock),
    .bumped             (counter_bumped),
    .bumped_kind        (counter_bumped_kind),
    .walk_started       (event_walk),
    .idle               (walker_idle)
  );

  // ------------------------------------------------------------------------
  // Node cache
  // ------------------------------------------------------------------------
  mtu_node_cache u_node_cache (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .root_write     (root_write_valid),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_walk    (lookup_walk),
    .lookup_mode    (lookup_mode),
    .lookup_kind    (lookup_kind),
    .lookup_index   (lookup_index),
    .lookup_slot    (lookup_slot),
    .result_valid   (result_valid),
    .result_walk    (result_walk),
    .result_code    (result_code),
    .result_way     (result_way),
    .result_set     (result_set),
    .result_slot    (result_slot),
    .walk_op_valid  (walk_op_valid),
    .walk_op_type   (walk_op_type),
    .walk_op_set    (walk_op_set),
    .walk_op_way    (walk_op_way),
    .walk_op_half   (walk_op_half),
    .walk_op_grant  (walk_op_grant),
    .wb_op_valid    (wb_op_valid),
    .wb_op_type     (wb_op_type),
    .wb_op_set      (wb_op_set),
    .wb_op_way      (wb_op_way),
    .wb_op_grant    (wb_op_grant),
    .work_line      (work_line),
    .land_valid     (land_valid),
    .land_error     (response_error),
    .land_set       (land_set),
    .land_way       (land_way),
    .land_data      (response_data),
    .verify_in_valid (verify_valid),
    .verify_in_pass  (vfy_response_pass),
    .verify_in_set   (verify_set),
    .verify_in_way   (verify_way),
    .verify_in_keep  (verify_keep),
    .read_walk_op   (read_walk_op),
    .read_walk_type (read_walk_type),
    .read_wb_op     (read_wb_op),
    .read_wb_type   (read_wb_type),
    .read_line      (read_line),
    .read_fill_sent (walk_fill_sent),
    .cache_event    (cache_event)
  );

  // ------------------------------------------------------------------------
  // Write-back buffers and tree update
  // ------------------------------------------------------------------------
  mtu_writeback u_writeback (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .wb_req_valid    (wb_req_valid),
    .wb_req_page     (wb_req_page),
    .wb_grant        (wb_grant),
    .wb_valid        (wb_valid),
    .wb_beat         (wb_beat),
    .wb_data         (wb_data),
    .search_page     (leaf_page),
    .search_hit      (buffer_hit),
    .buffer_free     (buffer_free),
    .walk_start      (wb_walk_start),
    .walk_target     (wb_walk_target),
    .walk_zero       (wb_walk_zero),
    .walk_page       (wb_walk_page),
    .walk_done       (wb_walk_done),
    .walk_error      (wb_walk_error),
    .walk_set        (wb_walk_set),
    .walk_way        (wb_walk_way),
    .walk_zero_kind  (wb_walk_zero_kind),
    .op_valid        (wb_op_valid),
    .op_type         (wb_op_type),
    .op_set          (wb_op_set),
    .op_way          (wb_op_way),
    .op_grant        (wb_op_grant),
    .op_done         (read_wb_op),
    .op_done_type    (read_wb_type),
    .read_line       (read_line),
    .work_line       (work_line),
    .buffer_line     (buffer_line),
    .sign_level      (sign_level),
    .sign_address    (sign_address),
    .sign_parent     (sign_parent),
    .sign_ready      (vfy_free),
    .sign_valid      (sign_valid),
    .sign_mac        (vfy_response_mac),
    .write_request   (write_request),
    .write_address   (write_address),
    .write_grant     (write_grant),
    .root_bump       (root_bump),
    .root_index      (root_bump_index),
    .root_bump_value (root_bump_value),
    .root_unlock     (root_unlock),
    .bumped          (counter_bumped),
    .bumped_kind     (counter_bumped_kind),
    .started         (wb_started),
    .failed          (wb_failed),
    .page            (wb_page),
    .idle            (wb_idle)
  );

  // ------------------------------------------------------------------------
  // Root counters
  // ------------------------------------------------------------------------
  mtu_root_counters u_roots (
    .clk         (clk),
    .rst_n       (rst_n),
    .write_valid (root_write_valid),
    .write_index (root_write_index),
    .write_data  (root_write_data),
    .read_index  (root_read_index),
    .read_data   (root_read_data),
    .walk_index  (root_walk_index),
    .walk_value  (root_walk_value),
    .walk_locked (root_walk_locked),
    .bump_valid  (root_bump),
    .bump_index  (root_bump_index),
    .bump_value  (root_bump_value),
    .unlock      (root_unlock)
  );

  // ------------------------------------------------------------------------
  // Metadata port
  // ------------------------------------------------------------------------
  mtu_mdp_port u_mdp (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_grant       (write_grant),
    .walk_read_request (walk_read_request),
    .walk_read_address (walk_read_address),
    .walk_read_id      (walk_read_id),
    .walk_read_grant   (walk_read_grant),
    .key_read_request  (key_read_request),
    .key_read_address  (key_read_address),
    .key_read_id       (key_read_id),
    .key_read_grant    (key_read_grant),
    .mdp_req_valid     (mdp_req_valid),
    .mdp_req_write     (mdp_req_write),
    .mdp_req_addr      (mdp_req_addr),
    .mdp_req_id        (mdp_req_id),
    .mdp_req_credit    (mdp_req_credit),
    .mdp_rsp_valid     (mdp_rsp_valid),
    .mdp_rsp_id        (mdp_rsp_id),
    .mdp_rsp_rdata     (mdp_rsp_rdata),
    .mdp_rsp_error     (mdp_rsp_error),
    .response_valid    (response_valid),
    .response_id       (response_id),
    .response_error    (response_error),
    .response_data     (response_data)
  );

  // The work line is the write data register
  assign mdp_req_wdata = work_line;

  // ------------------------------------------------------------------------
  // Verify port: walk verifies and write-back signs
  // ------------------------------------------------------------------------
  logic wb_sign_load;
  logic vfy_load;

  assign wb_sign_load = read_wb_op && ((read_wb_type == WB_OP_SIGN_LINE) || (read_wb_type == WB_OP_SIGN_BUFFER));
  assign vfy_load     = walk_vfy_load || wb_sign_load;

  mtu_vfy_port u_vfy (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .free           (vfy_free),
    .load           (vfy_load),
    .load_op        (wb_sign_load),
    .load_id        (wb_sign_load ? VFY_ID_BITS'(SIGN_ID) : walk_vfy_id),
    .load_level     (wb_sign_load ? sign_level : walk_vfy_level),
    .load_address   (wb_sign_load ? sign_address : walk_vfy_address),
    .load_line      ((read_wb_op && (read_wb_type == WB_OP_SIGN_BUFFER)) ? buffer_line : read_line),
    .load_mac       (wb_sign_load ? '0 : walk_vfy_mac),
    .load_parent    (wb_sign_load ? sign_parent : walk_vfy_parent),
    .vfy_req_valid  (vfy_req_valid),
    .vfy_req_ready  (vfy_req_ready),
    .vfy_req_op     (vfy_req_op),
    .vfy_req_id     (vfy_req_id),
    .vfy_req_level  (vfy_req_level),
    .vfy_req_addr   (vfy_req_addr),
    .vfy_req_line   (vfy_req_line),
    .vfy_req_mac    (vfy_req_mac),
    .vfy_req_parent (vfy_req_parent),
    .vfy_rsp_valid  (vfy_rsp_valid),
    .vfy_rsp_id     (vfy_rsp_id),
    .vfy_rsp_pass   (vfy_rsp_pass),
    .vfy_rsp_mac    (vfy_rsp_mac),
    .response_valid (vfy_response_valid),
    .response_id    (vfy_response_id),
    .response_pass  (vfy_response_pass),
    .response_mac   (vfy_response_mac)
  );

  assign sign_valid = vfy_response_valid && (vfy_response_id == VFY_ID_BITS'(SIGN_ID));

  // ------------------------------------------------------------------------
  // Fills
  // ------------------------------------------------------------------------
  mtu_fill_port u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .key_valid       (key_fill_valid),
    .key_bank        (key_fill_bank),
    .key_buffer      (key_fill_buffer),
    .key_error       (key_fill_error),
    .key_entry       (key_fill_entry),
    .key_page        (key_fill_page),
    .walk_valid      (walk_fill_op),
    .walk_error      (walk_fill_error),
    .walk_from_line  (read_walk_type == WALK_OP_FILL),
    .walk_half       (walk_fill_half),
    .walk_page       (walk_fill_page),
    .walk_buffer     (walk_fill_buffer),
    .walk_line       (read_line),
    .walk_sent       (walk_fill_sent),
    .fill_valid      (fill_valid),
    .fill_key        (fill_key),
    .fill_error      (fill_error),
    .fill_beat       (fill_beat),
    .fill_buffer     (fill_buffer),
    .fill_data       (fill_data),
    .integrity_valid (fill_integrity_valid),
    .integrity_page  (fill_integrity_page)
  );

  // ------------------------------------------------------------------------
  // Events and idle
  // ------------------------------------------------------------------------
  logic                 failure_pending;
  logic [PAGE_BITS-1:0] failure_page;

  // An abandoned write-back reports after any error fill of the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_integrity      <= 1'b0;
      event_integrity_leaf <= '0;
      event_writeback      <= 1'b0;
      failure_pending      <= 1'b0;
      failure_page         <= '0;
    end
    else begin
      event_writeback <= wb_started;
      if (fill_integrity_valid) begin
        event_integrity      <= 1'b1;
        event_integrity_leaf <= fill_integrity_page;
        failure_pending      <= failure_pending || wb_failed;
        if (wb_failed) begin
          failure_page <= wb_page;
        end
      end
      else if (failure_pending || wb_failed) begin
        event_integrity      <= 1'b1;
        event_integrity_leaf <= failure_pending ? failure_page : wb_page;
        failure_pending      <= failure_pending && wb_failed;
        if (wb_failed) begin
          failure_page <= wb_page;
        end
      end
      else begin
        event_integrity <= 1'b0;
      end
    end
  end

  assign idle = intake_idle && walker_idle && wb_idle && !vfy_req_valid && !mdp_req_valid && !failure_pending;

  // A root write starts a new tree, so nothing of the old one may be in
  // flight
  always_ff @(posedge clk) begin
    if (rst_n && root_write_valid) begin
      assert (idle && !enable);
    end
  end

endmodule
