// ============================================================================
// mtu_bank.sv
// Bank partition: key-ID cache, counter cache, miss buffers
// ============================================================================

module mtu_bank
  import mtu_pkg::*;
#(
  parameter int MISS_BUFFERS = 2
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
  input  logic                         cfg_drop_valid,
  output logic                         cfg_drop_done,
  output logic                         cfg_idle,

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

  // Delayed responses can wait tens of cycles for a free output slot when
  // both ports carry a full hit stream. A queue of 16 keeps them from
  // blocking the input slots, and with them the conflict-free hits behind.
  localparam int RSP_DEPTH   = 16;
  localparam int WRITE_LINES = 4;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic                      port_req_valid;
  logic                      port_req_write;
  logic                      port_req_fresh;
  logic                      port_req_out_of_range;
  logic [PAGE_BITS-1:0]      port_req_page;
  logic [LINE_IN_PAGE-1:0]   port_req_line;
  logic [TENANT_BITS-1:0]    port_req_tenant;
  logic [TAG_BITS-1:0]       port_req_tag;
  logic                      port_rsp_credit;
  logic                      port_miss_credit;
  logic                      port_fill_valid;
  logic                      port_fill_key;
  logic                      port_fill_error;
  logic                      port_fill_beat;
  logic [BUFFER_ID_BITS-1:0] port_fill_buffer;
  logic [BEAT_BITS-1:0]      port_fill_data;
  logic                      port_wb_grant;
  logic                      port_enable;
  logic                      port_inval_valid;
  logic                      port_inval_all;
  logic [PAGE_BITS-1:0]      port_inval_page;
  logic                      port_drop_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_req_valid   <= 1'b0;
      port_rsp_credit  <= 1'b0;
      port_miss_credit <= 1'b0;
      port_fill_valid  <= 1'b0;
      port_wb_grant    <= 1'b0;
      port_enable      <= 1'b0;
      port_inval_valid <= 1'b0;
      port_drop_valid  <= 1'b0;
    end
    else begin
      port_req_valid   <= req_valid;
      port_rsp_credit  <= rsp_credit;
      port_miss_credit <= miss_credit;
      port_fill_valid  <= fill_valid;
      port_wb_grant    <= wb_grant;
      port_enable      <= cfg_enable;
      port_inval_valid <= cfg_kid_inval_valid;
      port_drop_valid  <= cfg_drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_req_write        <= req_write;
    port_req_fresh        <= req_fresh;
    port_req_out_of_range <= req_out_of_range;
    port_req_page         <= req_page;
    port_req_line         <= req_line;
    port_req_tenant       <= req_tenant;
    port_req_tag          <= req_tag;
    port_fill_key         <= fill_key;
    port_fill_error       <= fill_error;
    port_fill_beat        <= fill_beat;
    port_fill_buffer      <= fill_buffer;
    port_fill_data        <= fill_data;
    port_inval_all        <= cfg_kid_inval_all;
    port_inval_page       <= cfg_kid_inval_page;
  end

  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_en, scan_in};

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------
  // Input slots
  logic                            head_valid;
  logic                            head_write;
  logic                            head_on_schedule;
  logic                            head_out_of_range;
  logic [PAGE_BITS-1:0]            head_page;
  logic [LINE_IN_PAGE-1:0]         head_line;
  logic [TENANT_BITS-1:0]          head_tenant;
  logic [TAG_BITS-1:0]             head_tag;
  logic                            head_pop;

  // Pipeline
  logic                            lookup_valid;
  logic [PAGE_BITS-1:0]            lookup_page;
  logic                            s4_valid;
  logic [PAGE_BITS-1:0]            s4_page;
  logic                            s5_valid;
  logic [PAGE_BITS-1:0]            s5_page;
  logic                            key_bg_granted;
  logic                            counter_bg_granted;
  logic                            bg_force;
  logic                            bg_waiting;
  logic                            bg_progress;
  logic                            replays_busy;
  logic [MISS_BUFFERS-1:0]         replay_in_pipe;

  // Key-ID cache
  logic                            key_hit;
  logic                            key_way;
  logic                            key_key_valid;
  logic [TENANT_BITS-1:0]          key_owner;
  logic [KEY_SLOT_BITS-1:0]        key_slot;
  logic                            key_touch_valid;
  logic [7:0]                      key_touch_set;
  logic                            key_touch_way;
  logic                            pipe_key_touch_valid;
  logic [7:0]                      pipe_key_touch_set;
  logic                            pipe_key_touch_way;
  logic [7:0]                      key_victim_set;
  logic                            key_victim_way;

  // Counter cache
  logic                            counter_hit;
  logic [1:0]                      counter_way;
  logic [3:0]                      way_valid;
  logic [3:0][20:0]                way_tag;
  logic [3:0][BEAT_BITS-1:0]       data_out;
  logic                            counter_touch_valid;
  logic [4:0]                      counter_touch_set;
  logic [1:0]                      counter_touch_way;
  logic                            pipe_counter_touch_valid;
  logic [4:0]                      pipe_counter_touch_set;
  logic [1:0]                      pipe_counter_touch_way;
  logic                            dirty_set_valid;
  logic [4:0]                      dirty_set_set;
  logic [1:0]                      dirty_set_way;
  logic [4:0]                      counter_victim_set;
  logic [1:0]                      counter_victim_way;
  logic [3:0]                      counter_victim_dirty;
  logic                            tag_bg_valid;
  logic                            tag_bg_write;
  logic [3:0]                      tag_bg_way_mask;
  logic [4:0]                      tag_bg_set;
  logic                            tag_bg_entry_valid;
  logic [20:0]                     tag_bg_tag;

  // Write buffer
  logic                            evict_in_buffer;
  logic                            evict_buffer_dirty;
  logic                            release_valid;
  logic [PAGE_BITS-1:0]            release_page;
  logic                            drain_valid;
  logic [4:0]                      drain_set;
  logic [1:0]                      drain_way;
  logic [LINE_BITS-1:0]            drain_line;
  logic                            drain_done;

  // Miss buffers
  logic [MISS_BUFFERS-1:0]         buffer_match;
  logic [MISS_BUFFERS-1:0]         buffer_valid;
  logic [BUFFER_ID_BITS-1:0]       free_buffer;
  logic [3:0]                      free_buffers;
  logic [4:0]                      free_slots;
  logic                            append_valid;
  logic                            append_new;
  logic [BUFFER_ID_BITS-1:0]       append_buffer;
  logic [PAGE_BITS-1:0]            append_page;
  logic                            append_key_have;
  logic                            append_key_valid;
  logic [TENANT_BITS-1:0]          append_owner;
  logic [KEY_SLOT_BITS-1:0]        append_slot;
  logic                            append_leaf_cached;
  logic                            append_write;
  logic [LINE_IN_PAGE-1:0]         append_line;
  logic [TENANT_BITS-1:0]          append_tenant;
  logic [TAG_BITS-1:0]             append_tag;
  logic                            replay_valid;
  logic [BUFFER_ID_BITS-1:0]       replay_buffer;
  logic                            replay_write;
  logic [PAGE_BITS-1:0]            replay_page;
  logic [LINE_IN_PAGE-1:0]         replay_line;
  logic [TENANT_BITS-1:0]          replay_tenant;
  logic [TAG_BITS-1:0]             replay_tag;
  logic                            replay_take;
  logic [BUFFER_ID_BITS-1:0]       copy_buffer;
  logic                            copy_known;
  logic                            copy_key_valid;
  logic [TENANT_BITS-1:0]          copy_owner;
  logic [KEY_SLOT_BITS-1:0]        copy_slot;
  logic                            copy_error;
  logic                            key_install_valid;
  logic [PAGE_BITS-1:0]            key_install_page;
  logic                            key_install_key_valid;
  logic [TENANT_BITS-1:0]          key_install_owner;
  logic [KEY_SLOT_BITS-1:0]        key_install_slot;
  logic                            key_install_done;
  logic                            install_request;
  logic [BUFFER_ID_BITS-1:0]       install_request_buffer;
  logic [PAGE_BITS-1:0]            install_request_page;
  logic                            install_done;
  logic                            install_error;
  logic [BUFFER_ID_BITS-1:0]       install_buffer;
  logic [LINE_BITS-1:0]            install_line;
  logic [MISS_BUFFERS-1:0]         pinned;
  logic [MISS_BUFFERS-1:0][PAGE_BITS-1:0] pinned_page;

  // Install engine
  logic                            engine_tag_request;
  logic                            engine_tag_force;
  logic                            engine_tag_write;
  logic [3:0]                      engine_tag_way_mask;
  logic [4:0]                      engine_tag_set;
  logic [20:0]                     engine_tag_tag;
  logic                            engine_tag_granted;
  logic                            engine_touch_valid;
  logic [1:0]                      engine_touch_way;
  logic                            engine_dirty_clear;
  logic                            engine_data_valid;
  logic                            engine_data_write;
  logic                            engine_data_half;
  logic [1:0]                      engine_data_way;
  logic                            engine_data_done;
  logic                            engine_waiting;
  logic                            evict_active;
  logic                            evict_hold;
  logic [PAGE_BITS-1:0]            evict_page;

  // Maintenance
  logic                            ready;
  logic                            inval_apply;
  logic                            window_active;
  logic                            window_all;
  logic [PAGE_BITS-1:0]            window_page;
  logic                            maintenance_touch_valid;
  logic                            maintenance_touch_way;
  logic                            key_request;
  logic                            key_force;
  logic [1:0]                      key_way_mask;
  logic [7:0]                      key_set;
  logic                            key_entry_valid;
  logic                            key_entry_key_valid;
  logic [TENANT_BITS-1:0]          key_entry_owner;
  logic [KEY_SLOT_BITS-1:0]        key_entry_slot;
  logic [17:0]                     key_entry_tag;
  logic                            tag_sweep;
  logic [4:0]                      tag_sweep_set;
  logic                            dropping;

  // Response
  logic                            pipe_rsp_valid;
  logic                            pipe_rsp_fixed;
  logic                            pipe_rsp_write;
  logic [TAG_BITS-1:0]             pipe_rsp_tag;
  logic [KEY_SLOT_BITS-1:0]        pipe_rsp_key_slot;
  logic [MAJOR_BITS-1:0]           pipe_rsp_major;
  logic [MINOR_BITS-1:0]           pipe_rsp_minor;
  logic [STATUS_BITS-1:0]          pipe_rsp_status;
  logic                            pipe_rsp_reencrypt;
  logic [$clog2(RSP_DEPTH+1)-1:0]  rsp_count;

  // --------------------------------------------------------------------------
  // Background access to the tag macros
  // --------------------------------------------------------------------------
  assign bg_force    = key_force || engine_tag_force;
  assign bg_waiting  = (key_request && !key_bg_granted) || engine_waiting;
  assign bg_progress = key_bg_granted || engine_tag_granted || engine_data_done;

  assign engine_tag_granted = counter_bg_granted && !tag_sweep;

  always_comb begin
    if (tag_sweep) begin
      tag_bg_valid       = counter_bg_granted;
      tag_bg_write       = 1'b1;
      tag_bg_way_mask    = 4'b1111;
      tag_bg_set         = tag_sweep_set;
      tag_bg_entry_valid = 1'b0;
      tag_bg_tag         = '0;
    end
    else begin
      tag_bg_valid       = counter_bg_granted;
      tag_bg_write       = engine_tag_write;
      tag_bg_way_mask    = engine_tag_way_mask;
      tag_bg_set         = engine_tag_set;
      tag_bg_entry_valid = 1'b1;
      tag_bg_tag         = engine_tag_tag;
    end
  end

  assign key_touch_valid = maintenance_touch_valid || pipe_key_touch_valid;
  assign key_touch_set   = maintenance_touch_valid ? key_victim_set : pipe_key_touch_set;
  assign key_touch_way   = maintenance_touch_valid ? maintenance_touch_way : pipe_key_touch_way;

  assign counter_touch_valid = engine_touch_valid || pipe_counter_touch_valid;
  assign counter_touch_set   = engine_touch_valid ? counter_victim_set : pipe_counter_touch_set;
  assign counter_touch_way   = engine_touch_valid ? engine_touch_way : pipe_counter_touch_way;

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------
  mtu_bank_req_queue u_req_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (port_req_valid),
    .in_write         (port_req_write),
    .in_fresh         (port_req_fresh),
    .in_out_of_range  (port_req_out_of_range),
    .in_page          (port_req_page),
    .in_line          (port_req_line),
    .in_tenant        (port_req_tenant),
    .in_tag           (port_req_tag),
    .head_valid       (head_valid),
    .head_write       (head_write),
    .head_on_schedule (head_on_schedule),
    .head_out_of_range(head_out_of_range),
    .head_page        (head_page),
    .head_line        (head_line),
    .head_tenant      (head_tenant),
    .head_tag         (head_tag),
    .pop              (head_pop),
    .credit           (req_credit)
  );

  mtu_lookup_pipe #(
    .MISS_BUFFERS (MISS_BUFFERS),
    .RSP_DEPTH    (RSP_DEPTH),
    .WRITE_LINES  (WRITE_LINES)
  ) u_lookup_pipe (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_mode            (scan_mode),
    .enable               (port_enable),
    .ready                (ready),
    .drop                 (dropping),
    .in_valid             (head_valid),
    .in_write             (head_write),
    .in_on_schedule       (head_on_schedule),
    .in_out_of_range      (head_out_of_range),
    .in_page              (head_page),
    .in_line              (head_line),
    .in_tenant            (head_tenant),
    .in_tag               (head_tag),
    .in_pop               (head_pop),
    .replay_valid         (replay_valid),
    .replay_buffer        (replay_buffer),
    .replay_write         (replay_write),
    .replay_page          (replay_page),
    .replay_line          (replay_line),
    .replay_tenant        (replay_tenant),
    .replay_tag           (replay_tag),
    .replay_take          (replay_take),
    .replay_in_pipe       (replay_in_pipe),
    .replays_busy         (replays_busy),
    .free_buffers         (free_buffers),
    .free_slots           (free_slots),
    .rsp_count            (rsp_count),
    .key_bg_request       (key_request),
    .counter_bg_request   (tag_sweep || engine_tag_request),
    .bg_force             (bg_force),
    .bg_waiting           (bg_waiting),
    .bg_progress          (bg_progress),
    .key_bg_granted       (key_bg_granted),
    .counter_bg_granted   (counter_bg_granted),
    .lookup_valid         (lookup_valid),
    .lookup_page          (lookup_page),
    .s4_valid             (s4_valid),
    .s4_page              (s4_page),
    .key_hit              (key_hit),
    .key_way              (key_way),
    .key_key_valid        (key_key_valid),
    .key_owner            (key_owner),
    .key_slot             (key_slot),
    .counter_hit          (counter_hit),
    .counter_way          (counter_way),
    .buffer_match         (buffer_match),
    .s5_valid             (s5_valid),
    .s5_page              (s5_page),
    .data_out             (data_out),
    .buffer_valid         (buffer_valid),
    .free_buffer          (free_buffer),
    .copy_buffer          (copy_buffer),
    .copy_known           (copy_known),
    .copy_key_valid       (copy_key_valid),
    .copy_owner           (copy_owner),
    .copy_slot            (copy_slot),
    .copy_error           (copy_error),
    .evict_active         (evict_active),
    .evict_page           (evict_page),
    .append_valid         (append_valid),
    .append_new           (append_new),
    .append_buffer        (append_buffer),
    .append_page          (append_page),
    .append_key_have      (append_key_have),
    .append_key_valid     (append_key_valid),
    .append_owner         (append_owner),
    .append_slot          (append_slot),
    .append_leaf_cached   (append_leaf_cached),
    .append_write         (append_write),
    .append_line          (append_line),
    .append_tenant        (append_tenant),
    .append_tag           (append_tag),
    .rsp_valid            (pipe_rsp_valid),
    .rsp_fixed            (pipe_rsp_fixed),
    .rsp_write            (pipe_rsp_write),
    .rsp_tag              (pipe_rsp_tag),
    .rsp_key_slot         (pipe_rsp_key_slot),
    .rsp_major            (pipe_rsp_major),
    .rsp_minor            (pipe_rsp_minor),
    .rsp_status           (pipe_rsp_status),
    .rsp_reencrypt        (pipe_rsp_reencrypt),
    .key_touch_valid      (pipe_key_touch_valid),
    .key_touch_set        (pipe_key_touch_set),
    .key_touch_way        (pipe_key_touch_way),
    .counter_touch_valid  (pipe_counter_touch_valid),
    .counter_touch_set    (pipe_counter_touch_set),
    .counter_touch_way    (pipe_counter_touch_way),
    .dirty_set_valid      (dirty_set_valid),
    .dirty_set_set        (dirty_set_set),
    .dirty_set_way        (dirty_set_way),
    .evict_in_buffer      (evict_in_buffer),
    .evict_buffer_dirty   (evict_buffer_dirty),
    .release_valid        (release_valid),
    .release_page         (release_page),
    .drain_valid          (drain_valid),
    .drain_set            (drain_set),
    .drain_way            (drain_way),
    .drain_line           (drain_line),
    .drain_done           (drain_done)
  );

  mtu_key_cache u_key_cache (
    .clk               (clk),
    .rst_n             (rst_n),
    .lookup_valid      (lookup_valid),
    .lookup_set        (lookup_page[9:2]),
    .write_valid       (key_bg_granted),
    .write_way_mask    (key_way_mask),
    .write_set         (key_set),
    .write_entry_valid (key_entry_valid),
    .write_key_valid   (key_entry_key_valid),
    .write_owner       (key_entry_owner),
    .write_slot        (key_entry_slot),
    .write_tag         (key_entry_tag),
    .compare_page      (s4_page),
    .hit               (key_hit),
    .hit_way           (key_way),
    .hit_key_valid     (key_key_valid),
    .hit_owner         (key_owner),
    .hit_slot          (key_slot),
    .clear             (dropping),
    .touch_valid       (key_touch_valid),
    .touch_set         (key_touch_set),
    .touch_way         (key_touch_way),
    .victim_set        (key_victim_set),
    .victim_way        (key_victim_way)
  );

  mtu_counter_cache u_counter_cache (
    .clk                (clk),
    .rst_n              (rst_n),
    .tag_lookup_valid   (lookup_valid),
    .tag_lookup_set     (lookup_page[6:2]),
    .tag_bg_valid       (tag_bg_valid),
    .tag_bg_write       (tag_bg_write),
    .tag_bg_way_mask    (tag_bg_way_mask),
    .tag_bg_set         (tag_bg_set),
    .tag_bg_entry_valid (tag_bg_entry_valid),
    .tag_bg_tag         (tag_bg_tag),
    .compare_valid      (s4_valid),
    .compare_page       (s4_page),
    .hit                (counter_hit),
    .hit_way            (counter_way),
    .way_valid          (way_valid),
    .way_tag            (way_tag),
    .drain_valid        (drain_valid),
    .drain_set          (drain_set),
    .drain_way          (drain_way),
    .drain_line         (drain_line),
    .drain_done         (drain_done),
    .install_valid      (engine_data_valid),
    .install_write      (engine_data_write),
    .install_half       (engine_data_half),
    .install_set        (counter_victim_set),
    .install_way        (engine_data_way),
    .install_line       (install_line),
    .install_done       (engine_data_done),
    .data_out           (data_out),
    .clear              (dropping),
    .touch_valid        (counter_touch_valid),
    .touch_set          (counter_touch_set),
    .touch_way          (counter_touch_way),
    .dirty_set_valid    (dirty_set_valid),
    .dirty_set_set      (dirty_set_set),
    .dirty_set_way      (dirty_set_way),
    .dirty_clear_valid  (engine_dirty_clear),
    .dirty_clear_set    (counter_victim_set),
    .dirty_clear_way    (engine_touch_way),
    .victim_set         (counter_victim_set),
    .victim_way         (counter_victim_way),
    .victim_dirty       (counter_victim_dirty)
  );

  mtu_miss_buffers #(
    .MISS_BUFFERS (MISS_BUFFERS)
  ) u_miss_buffers (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_mode             (scan_mode),
    .compare_page          (s4_page),
    .compare_match         (buffer_match),
    .buffer_valid          (buffer_valid),
    .free_buffer           (free_buffer),
    .free_buffers          (free_buffers),
    .free_slots            (free_slots),
    .append_valid          (append_valid),
    .append_new            (append_new),
    .append_buffer         (append_buffer),
    .append_page           (append_page),
    .append_key_have       (append_key_have),
    .append_key_valid      (append_key_valid),
    .append_owner          (append_owner),
    .append_slot           (append_slot),
    .append_leaf_cached    (append_leaf_cached),
    .append_write          (append_write),
    .append_line           (append_line),
    .append_tenant         (append_tenant),
    .append_tag            (append_tag),
    .replay_valid          (replay_valid),
    .replay_buffer         (replay_buffer),
    .replay_write          (replay_write),
    .replay_page           (replay_page),
    .replay_line           (replay_line),
    .replay_tenant         (replay_tenant),
    .replay_tag            (replay_tag),
    .replay_take           (replay_take),
    .replay_hold           (window_active),
    .replay_in_pipe        (replay_in_pipe),
    .key_buffer            (copy_buffer),
    .key_known             (copy_known),
    .key_valid             (copy_key_valid),
    .key_owner             (copy_owner),
    .key_slot              (copy_slot),
    .key_error             (copy_error),
    .fill_valid            (port_fill_valid),
    .fill_key              (port_fill_key),
    .fill_error            (port_fill_error),
    .fill_beat             (port_fill_beat),
    .fill_buffer           (port_fill_buffer),
    .fill_data             (port_fill_data),
    .miss_valid            (miss_valid),
    .miss_key              (miss_key),
    .miss_page             (miss_page),
    .miss_buffer           (miss_buffer),
    .miss_credit           (port_miss_credit),
    .evict_hold            (evict_hold),
    .evict_page            (evict_page),
    .key_install_valid     (key_install_valid),
    .key_install_page      (key_install_page),
    .key_install_key_valid (key_install_key_valid),
    .key_install_owner     (key_install_owner),
    .key_install_slot      (key_install_slot),
    .key_install_done      (key_install_done),
    .inval_apply           (inval_apply),
    .inval_all             (port_inval_all),
    .inval_page            (port_inval_page),
    .window_active         (window_active),
    .window_all            (window_all),
    .window_page           (window_page),
    .install_request       (install_request),
    .install_buffer        (install_request_buffer),
    .install_page          (install_request_page),
    .install_done          (install_done),
    .install_error         (install_error),
    .install_select        (install_buffer),
    .install_line          (install_line),
    .pinned                (pinned),
    .pinned_page           (pinned_page)
  );

  mtu_line_install #(
    .MISS_BUFFERS (MISS_BUFFERS)
  ) u_line_install (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_mode            (scan_mode),
    .request              (install_request),
    .request_buffer       (install_request_buffer),
    .request_page         (install_request_page),
    .done                 (install_done),
    .done_error           (install_error),
    .buffer               (install_buffer),
    .pinned               (pinned),
    .pinned_page          (pinned_page),
    .s4_valid             (s4_valid),
    .s4_page              (s4_page),
    .s5_valid             (s5_valid),
    .s5_page              (s5_page),
    .tag_request          (engine_tag_request),
    .tag_force            (engine_tag_force),
    .tag_write            (engine_tag_write),
    .tag_way_mask         (engine_tag_way_mask),
    .tag_set              (engine_tag_set),
    .tag_tag              (engine_tag_tag),
    .tag_granted          (engine_tag_granted),
    .way_valid            (way_valid),
    .way_tag              (way_tag),
    .victim_set           (counter_victim_set),
    .victim_way           (counter_victim_way),
    .victim_dirty         (counter_victim_dirty),
    .touch_valid          (engine_touch_valid),
    .touch_way            (engine_touch_way),
    .dirty_clear_valid    (engine_dirty_clear),
    .data_valid           (engine_data_valid),
    .data_write           (engine_data_write),
    .data_half            (engine_data_half),
    .data_way             (engine_data_way),
    .data_done            (engine_data_done),
    .data_out             (data_out),
    .evict_in_buffer      (evict_in_buffer),
    .evict_buffer_dirty   (evict_buffer_dirty),
    .release_valid        (release_valid),
    .release_page         (release_page),
    .evict_active         (evict_active),
    .evict_hold           (evict_hold),
    .evict_page           (evict_page),
    .waiting              (engine_waiting),
    .wb_req_valid         (wb_req_valid),
    .wb_req_page          (wb_req_page),
    .wb_grant             (port_wb_grant),
    .wb_valid             (wb_valid),
    .wb_beat              (wb_beat),
    .wb_data              (wb_data)
  );

  mtu_bank_maintenance u_maintenance (
    .clk               (clk),
    .rst_n             (rst_n),
    .inval_valid       (port_inval_valid),
    .inval_all         (port_inval_all),
    .inval_page        (port_inval_page),
    .inval_done        (cfg_kid_inval_done),
    .ready             (ready),
    .drop_valid        (port_drop_valid),
    .drop_done         (cfg_drop_done),
    .dropping          (dropping),
    .apply             (inval_apply),
    .window_active     (window_active),
    .window_all        (window_all),
    .window_page       (window_page),
    .replays_in_pipe   (replays_busy),
    .install_valid     (key_install_valid),
    .install_page      (key_install_page),
    .install_key_valid (key_install_key_valid),
    .install_owner     (key_install_owner),
    .install_slot      (key_install_slot),
    .install_done      (key_install_done),
    .victim_set        (key_victim_set),
    .victim_way        (key_victim_way),
    .touch_valid       (maintenance_touch_valid),
    .touch_way         (maintenance_touch_way),
    .key_request       (key_request),
    .key_force         (key_force),
    .key_granted       (key_bg_granted),
    .key_way_mask      (key_way_mask),
    .key_set           (key_set),
    .key_entry_valid   (key_entry_valid),
    .key_key_valid     (key_entry_key_valid),
    .key_owner         (key_entry_owner),
    .key_slot          (key_entry_slot),
    .key_tag           (key_entry_tag),
    .tag_sweep         (tag_sweep),
    .tag_sweep_set     (tag_sweep_set)
  );

  assign cfg_ready = ready;

  // --------------------------------------------------------------------------
  // Idle for a new tree
  // --------------------------------------------------------------------------
  // The install engine passes single cycles in states that show on none of
  // its outputs, between states that do, so idle needs two quiet cycles.
  logic busy;
  logic busy_q;

  assign busy = (buffer_valid != '0) || install_request || install_error
             || engine_tag_request || engine_data_valid || evict_active
             || wb_req_valid || wb_valid || miss_valid || port_fill_valid || port_wb_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q   <= 1'b1;
      cfg_idle <= 1'b0;
    end
    else begin
      busy_q   <= busy;
      cfg_idle <= !busy && !busy_q;
    end
  end

  // A drop runs only with the bank idle and disabled, so no lookup, install
  // or write-back can use a line while it is cleared
  always_ff @(posedge clk) begin
    if (rst_n && dropping) begin
      assert (!port_enable);
      assert (buffer_valid == '0);
      assert (!lookup_valid && !dirty_set_valid && !append_valid);
      assert (!install_request && !engine_tag_request && !engine_data_valid && !evict_active);
      assert (!wb_req_valid && !wb_valid && !miss_valid && !port_fill_valid);
    end
  end

  logic unused_page_bits;
  assign unused_page_bits = ^{lookup_page[27:10], lookup_page[1:0]};

  mtu_rsp_queue #(
    .DEPTH (RSP_DEPTH)
  ) u_rsp_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .in_valid      (pipe_rsp_valid),
    .in_fixed      (pipe_rsp_fixed),
    .in_write      (pipe_rsp_write),
    .in_tag        (pipe_rsp_tag),
    .in_key_slot   (pipe_rsp_key_slot),
    .in_major      (pipe_rsp_major),
    .in_minor      (pipe_rsp_minor),
    .in_status     (pipe_rsp_status),
    .in_reencrypt  (pipe_rsp_reencrypt),
    .count         (rsp_count),
    .credit_return (port_rsp_credit),
    .rsp_valid     (rsp_valid),
    .rsp_write     (rsp_write),
    .rsp_fixed     (rsp_fixed),
    .rsp_tag       (rsp_tag),
    .rsp_key_slot  (rsp_key_slot),
    .rsp_major     (rsp_major),
    .rsp_minor     (rsp_minor),
    .rsp_status    (rsp_status),
    .rsp_reencrypt (rsp_reencrypt)
  );

endmodule
