// ============================================================================
// mtu_lookup_pipe.sv
// Lookup pipeline, write buffer and counter update
// ============================================================================

// Stages (clock edges at the top): 3 port register and tag index, 4 tag
// compare and data index, 5 data read and counter update, 6 response
// register. Requests stall only before the tag read, so everything past S3
// runs on the fixed schedule. Written lines wait in a write buffer of
// WRITE_LINES lines until their data pair is free of lookup reads.
module mtu_lookup_pipe
  import mtu_pkg::*;
#(
  parameter int MISS_BUFFERS = 2,
  parameter int RSP_DEPTH    = 4,
  parameter int WRITE_LINES  = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_mode,
  input  logic                                   enable,
  input  logic                                   ready,
  input  logic                                   drop,

  // Oldest request from the input slots
  input  logic                                   in_valid,
  input  logic                                   in_write,
  input  logic                                   in_on_schedule,
  input  logic                                   in_out_of_range,
  input  logic [PAGE_BITS-1:0]                   in_page,
  input  logic [LINE_IN_PAGE-1:0]                in_line,
  input  logic [TENANT_BITS-1:0]                 in_tenant,
  input  logic [TAG_BITS-1:0]                    in_tag,
  output logic                                   in_pop,

  // Replay from the miss buffers
  input  logic                                   replay_valid,
  input  logic [BUFFER_ID_BITS-1:0]              replay_buffer,
  input  logic                                   replay_write,
  input  logic [PAGE_BITS-1:0]                   replay_page,
  input  logic [LINE_IN_PAGE-1:0]                replay_line,
  input  logic [TENANT_BITS-1:0]                 replay_tenant,
  input  logic [TAG_BITS-1:0]                    replay_tag,
  output logic                                   replay_take,
  output logic [MISS_BUFFERS-1:0]                replay_in_pipe,
  output logic                                   replays_busy,

  // Resources for admission
  input  logic [3:0]                             free_buffers,
  input  logic [4:0]                             free_slots,
  input  logic [$clog2(RSP_DEPTH+1)-1:0]         rsp_count,

  // Tag macro slots for background work
  input  logic                                   key_bg_request,
  input  logic                                   counter_bg_request,
  input  logic                                   bg_force,
  input  logic                                   bg_waiting,
  input  logic                                   bg_progress,
  output logic                                   key_bg_granted,
  output logic                                   counter_bg_granted,

  // Tag index (S3)
  output logic                                   lookup_valid,
  output logic [PAGE_BITS-1:0]                   lookup_page,

  // Compare results (S4)
  output logic                                   s4_valid,
  output logic [PAGE_BITS-1:0]                   s4_page,
  input  logic                                   key_hit,
  input  logic                                   key_way,
  input  logic                                   key_key_valid,
  input  logic [TENANT_BITS-1:0]                 key_owner,
  input  logic [KEY_SLOT_BITS-1:0]               key_slot,
  input  logic                                   counter_hit,
  input  logic [1:0]                             counter_way,
  input  logic [MISS_BUFFERS-1:0]                buffer_match,

  // Counter update (S5)
  output logic                                   s5_valid,
  output logic [PAGE_BITS-1:0]                   s5_page,
  input  logic [3:0][BEAT_BITS-1:0]              data_out,
  input  logic [MISS_BUFFERS-1:0]                buffer_valid,
  input  logic [BUFFER_ID_BITS-1:0]              free_buffer,
  output logic [BUFFER_ID_BITS-1:0]              copy_buffer,
  input  logic                                   copy_known,
  input  logic                                   copy_key_valid,
  input  logic [TENANT_BITS-1:0]                 copy_owner,
  input  logic [KEY_SLOT_BITS-1:0]               copy_slot,
  input  logic                                   copy_error,
  input  logic                                   evict_active,
  input  logic [PAGE_BITS-1:0]                   evict_page,

  // Miss buffer append
  output logic                                   append_valid,
  output logic                                   append_new,
  output logic [BUFFER_ID_BITS-1:0]              append_buffer,
  output logic [PAGE_BITS-1:0]                   append_page,
  output logic                                   append_key_have,
  output logic                                   append_key_valid,
  output logic [TENANT_BITS-1:0]                 append_owner,
  output logic [KEY_SLOT_BITS-1:0]               append_slot,
  output logic                                   append_leaf_cached,
  output logic                                   append_write,
  output logic [LINE_IN_PAGE-1:0]                append_line,
  output logic [TENANT_BITS-1:0]                 append_tenant,
  output logic [TAG_BITS-1:0]                    append_tag,

  // Response
  output logic                                   rsp_valid,
  output logic                                   rsp_fixed,
  output logic                                   rsp_write,
  output logic [TAG_BITS-1:0]                    rsp_tag,
  output logic [KEY_SLOT_BITS-1:0]               rsp_key_slot,
  output logic [MAJOR_BITS-1:0]                  rsp_major,
  output logic [MINOR_BITS-1:0]                  rsp_minor,
  output logic [STATUS_BITS-1:0]                 rsp_status,
  output logic                                   rsp_reencrypt,

  // Replacement and dirty updates
  output logic                                   key_touch_valid,
  output logic [7:0]                             key_touch_set,
  output logic                                   key_touch_way,
  output logic                                   counter_touch_valid,
  output logic [4:0]                             counter_touch_set,
  output logic [1:0]                             counter_touch_way,
  output logic                                   dirty_set_valid,
  output logic [4:0]                             dirty_set_set,
  output logic [1:0]                             dirty_set_way,

  // Write buffer
  output logic                                   evict_in_buffer,
  output logic                                   evict_buffer_dirty,
  input  logic                                   release_valid,
  input  logic [PAGE_BITS-1:0]                   release_page,
  output logic                                   drain_valid,
  output logic [4:0]                             drain_set,
  output logic [1:0]                             drain_way,
  output logic [LINE_BITS-1:0]                   drain_line,
  input  logic                                   drain_done
);

  localparam int WRITE_INDEX_BITS = $clog2(WRITE_LINES);

  // --------------------------------------------------------------------------
  // Starvation guard
  // --------------------------------------------------------------------------
  // Background work takes the SRAMs in cycles without a lookup. After eight
  // cycles without progress, lookups are held until it has been served.
  logic [2:0] starve_count;
  logic       hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve_count <= '0;
    end
    else if (!bg_waiting || bg_progress) begin
      starve_count <= '0;
    end
    else if (starve_count != '1) begin
      starve_count <= starve_count + 1'b1;
    end
  end

  assign hold = bg_force || (starve_count == '1);

  // --------------------------------------------------------------------------
  // S3: candidate and admission
  // --------------------------------------------------------------------------
  logic                      use_replay;
  logic [2:0]                replay_wait;
  logic                      candidate_valid;
  logic                      candidate_write;
  logic                      candidate_out_of_range;
  logic [PAGE_BITS-1:0]      candidate_page;
  logic [LINE_IN_PAGE-1:0]   candidate_line;
  logic [TENANT_BITS-1:0]    candidate_tenant;
  logic [TAG_BITS-1:0]       candidate_tag;
  logic                      candidate_on_schedule;
  logic                      queue_ok;
  logic                      resources_ok;
  logic                      wants;
  logic                      admit;
  logic                      bubble;

  // A fresh request keeps its schedule unless a replay has waited too long
  assign use_replay = replay_valid && (!in_valid || !in_on_schedule || (replay_wait == '1));

  assign candidate_valid        = use_replay || in_valid;
  assign candidate_write        = use_replay ? replay_write  : in_write;
  assign candidate_out_of_range = use_replay ? 1'b0          : in_out_of_range;
  assign candidate_page         = use_replay ? replay_page   : in_page;
  assign candidate_line         = use_replay ? replay_line   : in_line;
  assign candidate_tenant       = use_replay ? replay_tenant : in_tenant;
  assign candidate_tag          = use_replay ? replay_tag    : in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_wait <= '0;
    end
    else if (!replay_valid || replay_take) begin
      replay_wait <= '0;
    end
    else if (replay_wait != '1) begin
      replay_wait <= replay_wait + 1'b1;
    end
  end

  // A request off its schedule may add a response to the queue, and so may
  // every such request in flight. Fixed responses bypass the queue.
  logic s4_on_schedule;
  logic s5_on_schedule;

  assign candidate_on_schedule = !use_replay && in_on_schedule;

  assign queue_ok = candidate_on_schedule
                 || ((32'(rsp_count) + 32'(s4_valid && !s4_on_schedule) + 32'(s5_valid && !s5_on_schedule)) < RSP_DEPTH);

  assign wants = candidate_valid && ready && !hold && queue_ok;

  assign key_bg_granted     = key_bg_request && !wants;
  assign counter_bg_granted = counter_bg_request && !wants;

  assign lookup_valid = wants;
  assign lookup_page  = candidate_page;

  logic s4_needs_slot;
  logic s4_needs_buffer;
  logic s5_needs_slot;
  logic s5_needs_buffer;

  // New requests need room for a slot and a buffer; replays free them
  assign resources_ok = use_replay
                     || ((32'(free_slots) > 32'(s4_needs_slot) + 32'(s5_needs_slot))
                      && (32'(free_buffers) > 32'(s4_needs_buffer) + 32'(s5_needs_buffer)));

  assign admit       = wants && resources_ok && !bubble;
  assign in_pop      = admit && !use_replay;
  assign replay_take = admit && use_replay;

  // --------------------------------------------------------------------------
  // S4 register
  // --------------------------------------------------------------------------
  logic                      s4_replay;
  logic [BUFFER_ID_BITS-1:0] s4_buffer;
  logic                      s4_write;
  logic                      s4_out_of_range;
  logic [LINE_IN_PAGE-1:0]   s4_line;
  logic [TENANT_BITS-1:0]    s4_tenant;
  logic [TAG_BITS-1:0]       s4_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid       <= 1'b0;
      s4_replay      <= 1'b0;
      s4_on_schedule <= 1'b0;
    end
    else begin
      s4_valid       <= admit;
      s4_replay      <= use_replay;
      s4_on_schedule <= !use_replay && in_on_schedule;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      s4_buffer       <= replay_buffer;
      s4_write        <= candidate_write;
      s4_out_of_range <= candidate_out_of_range;
      s4_page         <= candidate_page;
      s4_line         <= candidate_line;
      s4_tenant       <= candidate_tenant;
      s4_tag          <= candidate_tag;
    end
  end

  // --------------------------------------------------------------------------
  // S4: resource needs and page checks
  // --------------------------------------------------------------------------
  // Upper bounds of what the request can take in S5; enable is left out
  // because it may change in between.
  logic s4_lookup;
  logic s4_same_page_as_s5;

  assign s4_lookup       = s4_valid && !s4_replay && !s4_out_of_range;
  assign s4_needs_buffer = s4_lookup && (!key_hit || !counter_hit);
  assign s4_needs_slot   = s4_lookup && ((buffer_match != '0) || !key_hit || !counter_hit);

  assign s4_same_page_as_s5 = s5_valid && (s4_page == s5_page);

  // --------------------------------------------------------------------------
  // S5 register
  // --------------------------------------------------------------------------
  logic                      s5_replay;
  logic [BUFFER_ID_BITS-1:0] s5_buffer;
  logic                      s5_write;
  logic                      s5_out_of_range;
  logic [LINE_IN_PAGE-1:0]   s5_line;
  logic [TENANT_BITS-1:0]    s5_tenant;
  logic [TAG_BITS-1:0]       s5_tag;
  logic                      s5_key_hit;
  logic                      s5_key_way;
  logic                      s5_key_key_valid;
  logic [TENANT_BITS-1:0]    s5_key_owner;
  logic [KEY_SLOT_BITS-1:0]  s5_key_slot;
  logic                      s5_counter_hit;
  logic [1:0]                s5_counter_way;
  logic [MISS_BUFFERS-1:0]   s5_buffer_match;
  logic                      s5_same_page_as_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid        <= 1'b0;
      s5_replay       <= 1'b0;
      s5_on_schedule  <= 1'b0;
      s5_needs_slot   <= 1'b0;
      s5_needs_buffer <= 1'b0;
    end
    else begin
      s5_valid        <= s4_valid;
      s5_replay       <= s4_replay;
      s5_on_schedule  <= s4_on_schedule;
      s5_needs_slot   <= s4_needs_slot;
      s5_needs_buffer <= s4_needs_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_buffer                <= s4_buffer;
      s5_write                 <= s4_write;
      s5_out_of_range          <= s4_out_of_range;
      s5_page                  <= s4_page;
      s5_line                  <= s4_line;
      s5_tenant                <= s4_tenant;
      s5_tag                   <= s4_tag;
      s5_key_hit               <= key_hit;
      s5_key_way               <= key_way;
      s5_key_key_valid         <= key_key_valid;
      s5_key_owner             <= key_owner;
      s5_key_slot              <= key_slot;
      s5_counter_hit           <= counter_hit;
      s5_counter_way           <= counter_way;
      s5_buffer_match          <= buffer_match;
      s5_same_page_as_previous <= s4_same_page_as_s5;
    end
  end

  // --------------------------------------------------------------------------
  // S5: miss buffer of the page
  // --------------------------------------------------------------------------
  // A buffer allocated at the last edge is not yet in the S4 compare of this
  // request, so a request for the same page is forwarded to it.
  logic                      previous_allocated;
  logic [BUFFER_ID_BITS-1:0] previous_buffer;
  logic [MISS_BUFFERS-1:0]   match_now;
  logic                      forward;
  logic                      in_buffer;
  logic [BUFFER_ID_BITS-1:0] page_buffer;

  assign match_now = s5_buffer_match & buffer_valid;
  assign forward   = previous_allocated && s5_same_page_as_previous;
  assign in_buffer = (match_now != '0) || forward;

  always_comb begin
    page_buffer = previous_buffer;
    if (!forward) begin
      page_buffer = '0;
      for (int m = 0; m < MISS_BUFFERS; m++) begin
        if (match_now[m]) begin
          page_buffer = BUFFER_ID_BITS'(m);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // S5: leaf line and counter
  // --------------------------------------------------------------------------
  logic                              write_buffer_hit;
  logic [LINE_BITS-1:0]              write_buffer_line;
  logic [LINE_BITS-1:0]              cache_line;
  logic [LINE_BITS-1:0]              line;
  logic [MAJOR_BITS-1:0]             major;
  logic [63:0][MINOR_BITS-1:0]       minors;
  logic [MINOR_BITS-1:0]             minor;
  logic                              overflow;

  assign cache_line       = s5_counter_way[1] ? {data_out[3], data_out[2]} : {data_out[1], data_out[0]};
  assign line             = write_buffer_hit ? write_buffer_line : cache_line;
  assign major            = {line[BEAT_BITS +: 32], line[31:0]};

  for (genvar k = 0; k < 64; k++) begin : g_minor
    assign minors[k] = line[(k / 32) * BEAT_BITS + 32 + (k % 32) * MINOR_BITS +: MINOR_BITS];
  end

  assign minor    = minors[s5_line];
  assign overflow = (minor == '1);

  // Key entry: the cache's for a new request, the buffer's copy for a replay
  logic                     entry_known;
  logic                     entry_key_valid;
  logic [TENANT_BITS-1:0]   entry_owner;
  logic [KEY_SLOT_BITS-1:0] entry_slot;
  logic                     key_fault;

  assign copy_buffer     = s5_buffer;
  assign entry_known     = s5_replay ? copy_known     : s5_key_hit;
  assign entry_key_valid = s5_replay ? copy_key_valid : s5_key_key_valid;
  assign entry_owner     = s5_replay ? copy_owner     : s5_key_owner;
  assign entry_slot      = s5_replay ? copy_slot      : s5_key_slot;
  assign key_fault       = entry_known && (!entry_key_valid || (entry_owner != s5_tenant));

  // Re-encryption entry
  logic                   reencrypt_busy;
  logic                   reencrypt_match;
  logic                   reencrypt_marked;
  logic [MAJOR_BITS-1:0]  reencrypt_major;
  logic [MINOR_BITS-1:0]  reencrypt_minor;
  logic                   reencrypt_start;
  logic                   reencrypt_mark;

  // --------------------------------------------------------------------------
  // S5: outcome
  // --------------------------------------------------------------------------
  logic                   lookup;
  logic                   respond_new;
  logic                   respond;
  logic                   allocate;
  logic                   merge;
  status_t                status;
  logic                   bump;

  assign lookup      = s5_valid && !s5_replay && enable && !s5_out_of_range;
  assign respond_new = !enable || s5_out_of_range
                    || (!in_buffer && s5_key_hit && (key_fault || s5_counter_hit));
  assign respond     = s5_valid && (s5_replay || respond_new);
  assign merge       = lookup && in_buffer;
  assign allocate    = lookup && !in_buffer && !(s5_key_hit && (key_fault || s5_counter_hit));

  always_comb begin
    if (!enable) begin
      status = STATUS_UNINIT;
    end
    else if (s5_out_of_range || key_fault) begin
      status = STATUS_KEY_FAULT;
    end
    // A replay whose leaf no longer hits (a double error in its tag word)
    // has no counter to answer from
    else if (s5_replay && (copy_error || !s5_counter_hit)) begin
      status = STATUS_INTEGRITY;
    end
    else if (s5_write && overflow && reencrypt_busy) begin
      status = STATUS_RETRY;
    end
    else begin
      status = STATUS_OK;
    end
  end

  assign bump            = respond && (status == STATUS_OK) && s5_write;
  assign reencrypt_start = bump && overflow;
  assign reencrypt_mark  = bump && !overflow && reencrypt_match;

  // Counter returned
  logic [MAJOR_BITS-1:0] major_next;
  logic [MINOR_BITS-1:0] minor_next;

  assign major_next = major + 1'b1;
  assign minor_next = minor + 1'b1;

  always_comb begin
    rsp_major     = '0;
    rsp_minor     = '0;
    rsp_key_slot  = '0;
    rsp_reencrypt = 1'b0;
    if (status == STATUS_OK) begin
      rsp_key_slot = entry_slot;
      if (s5_write && overflow) begin
        rsp_major     = major_next;
        rsp_reencrypt = 1'b1;
      end
      else if (s5_write) begin
        rsp_major = major;
        rsp_minor = minor_next;
      end
      else if (reencrypt_match && !reencrypt_marked) begin
        rsp_major = reencrypt_major;
        rsp_minor = reencrypt_minor;
      end
      else begin
        rsp_major = major;
        rsp_minor = minor;
      end
    end
  end

  assign rsp_valid  = respond;
  assign rsp_fixed  = s5_on_schedule && !s5_replay;
  assign rsp_write  = s5_write;
  assign rsp_tag    = s5_tag;
  assign rsp_status = status;

  // Line after the update; an overflow clears every minor
  logic [LINE_BITS-1:0] line_next;

  always_comb begin
    line_next = line;
    if (overflow) begin
      line_next = '0;
      line_next[31:0]               = major_next[31:0];
      line_next[BEAT_BITS +: 32]    = major_next[63:32];
    end
    else begin
      for (int k = 0; k < 64; k++) begin
        if (s5_line == LINE_IN_PAGE'(k)) begin
          line_next[(k / 32) * BEAT_BITS + 32 + (k % 32) * MINOR_BITS +: MINOR_BITS] = minor_next;
        end
      end
    end
  end

  mtu_reencrypt_entry u_reencrypt (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .clear        (drop),
    .lookup_page  (s5_page),
    .lookup_line  (s5_line),
    .busy         (reencrypt_busy),
    .match        (reencrypt_match),
    .marked       (reencrypt_marked),
    .old_major    (reencrypt_major),
    .old_minor    (reencrypt_minor),
    .start_valid  (reencrypt_start),
    .start_page   (s5_page),
    .start_line   (s5_line),
    .start_major  (major),
    .start_minors (minors),
    .mark_valid   (reencrypt_mark),
    .mark_line    (s5_line)
  );

  // --------------------------------------------------------------------------
  // S5: miss buffer append
  // --------------------------------------------------------------------------
  assign append_valid       = merge || allocate;
  assign append_new         = allocate;
  assign append_buffer      = merge ? page_buffer : free_buffer;
  assign append_page        = s5_page;
  assign append_key_have    = s5_key_hit;
  assign append_key_valid   = s5_key_key_valid;
  assign append_owner       = s5_key_owner;
  assign append_slot        = s5_key_slot;
  assign append_leaf_cached = s5_counter_hit && !(evict_active && (evict_page == s5_page));
  assign append_write       = s5_write;
  assign append_line        = s5_line;
  assign append_tenant      = s5_tenant;
  assign append_tag         = s5_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_allocated <= 1'b0;
      previous_buffer    <= '0;
    end
    else begin
      previous_allocated <= allocate;
      previous_buffer    <= free_buffer;
    end
  end

  // --------------------------------------------------------------------------
  // Replacement and dirty updates
  // --------------------------------------------------------------------------
  assign key_touch_valid     = s5_valid && !s5_replay && s5_key_hit;
  assign key_touch_set       = s5_page[9:2];
  assign key_touch_way       = s5_key_way;
  assign counter_touch_valid = respond && s5_counter_hit;
  assign counter_touch_set   = s5_page[6:2];
  assign counter_touch_way   = s5_counter_way;
  assign dirty_set_valid     = bump;
  assign dirty_set_set       = s5_page[6:2];
  assign dirty_set_way       = s5_counter_way;

  // --------------------------------------------------------------------------
  // Write buffer
  // --------------------------------------------------------------------------
  // Each written line stays here, newest first for lookups of its page, until
  // it has been written to its data pair in a cycle without a lookup read
  // there. A page has at most one line in the buffer.
  logic [WRITE_LINES-1:0]                  held_valid;
  logic [WRITE_LINES-1:0]                  held_dirty;
  logic [WRITE_LINES-1:0][PAGE_BITS-1:0]   held_page;
  logic [WRITE_LINES-1:0][1:0]             held_way;
  logic [WRITE_LINES-1:0][LINE_BITS-1:0]   held_line;
  logic [WRITE_LINES-1:0]                  s5_held;
  logic [WRITE_LINES-1:0]                  draining;
  logic [WRITE_LINES-1:0]                  target;
  logic [WRITE_INDEX_BITS-1:0]             drain_index;
  logic [WRITE_INDEX_BITS-1:0]             free_index;
  logic                                    free_found;

  // Line of the page in S5
  always_comb begin
    write_buffer_line = '0;
    for (int e = 0; e < WRITE_LINES; e++) begin
      s5_held[e] = held_valid[e] && (held_page[e] == s5_page);
      if (s5_held[e]) begin
        write_buffer_line = write_buffer_line | held_line[e];
      end
    end
  end

  assign write_buffer_hit = s5_held != '0;

  // Drain the lowest dirty line
  always_comb begin
    drain_index = '0;
    for (int e = WRITE_LINES - 1; e >= 0; e--) begin
      if (held_dirty[e]) begin
        drain_index = WRITE_INDEX_BITS'(e);
      end
    end
  end

  assign drain_valid = held_dirty != '0;
  assign drain_set   = held_page[drain_index][6:2];
  assign drain_way   = held_way[drain_index];
  assign drain_line  = held_line[drain_index];

  for (genvar e = 0; e < WRITE_LINES; e++) begin : g_draining
    assign draining[e] = drain_done && (drain_index == WRITE_INDEX_BITS'(e));
  end

  // Line for a page not yet held: an empty one, else a clean one, else the
  // one being drained in this cycle
  always_comb begin
    free_index = '0;
    free_found = 1'b0;
    for (int e = WRITE_LINES - 1; e >= 0; e--) begin
      if (draining[e]) begin
        free_index = WRITE_INDEX_BITS'(e);
        free_found = 1'b1;
      end
    end
    for (int e = WRITE_LINES - 1; e >= 0; e--) begin
      if (held_valid[e] && !held_dirty[e]) begin
        free_index = WRITE_INDEX_BITS'(e);
        free_found = 1'b1;
      end
    end
    for (int e = WRITE_LINES - 1; e >= 0; e--) begin
      if (!held_valid[e]) begin
        free_index = WRITE_INDEX_BITS'(e);
        free_found = 1'b1;
      end
    end
  end

  for (genvar e = 0; e < WRITE_LINES; e++) begin : g_held
    logic                 held_clk;
    logic [LINE_BITS-1:0] stored;

    assign target[e] = bump && (write_buffer_hit ? s5_held[e] : (free_index == WRITE_INDEX_BITS'(e)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[e] <= 1'b0;
        held_dirty[e] <= 1'b0;
        held_page[e]  <= '0;
        held_way[e]   <= '0;
      end
      else if (drop) begin
        held_valid[e] <= 1'b0;
        held_dirty[e] <= 1'b0;
      end
      else if (target[e]) begin
        held_valid[e] <= 1'b1;
        held_dirty[e] <= 1'b1;
        held_page[e]  <= s5_page;
        held_way[e]   <= s5_counter_way;
      end
      else begin
        if (draining[e]) begin
          held_dirty[e] <= 1'b0;
        end
        // A dirty line holds the page's only copy of its last bump
        if (release_valid && (held_page[e] == release_page) && !held_dirty[e]) begin
          held_valid[e] <= 1'b0;
        end
      end
    end

    mtu_clock_gate u_held_gate (
      .clk         (clk),
      .enable      (target[e] || !rst_n),
      .test_enable (scan_mode),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      stored <= line_next;
    end

    assign held_line[e] = stored;
  end

  // Victim of an eviction
  always_comb begin
    evict_in_buffer    = 1'b0;
    evict_buffer_dirty = 1'b0;
    for (int e = 0; e < WRITE_LINES; e++) begin
      if (held_valid[e] && (held_page[e] == evict_page)) begin
        evict_in_buffer    = 1'b1;
        evict_buffer_dirty = held_dirty[e];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Idle cycle for a full write buffer
  // --------------------------------------------------------------------------
  // A write in S4 takes a line of its own at the end of its S5 cycle. When
  // every line may then still hold another dirty page, the next admission is
  // held back, so the S4 slot is empty in that S5 cycle and a drain frees a
  // line at the same edge. The count is an upper bound: the write in S5 is
  // assumed to bump. A drain in this cycle lowers it by one at most, and is
  // applied last because drain_done settles late in S4.
  logic [WRITE_INDEX_BITS+1:0] claimed_lines;
  logic                        s5_new_line;
  logic                        drain_frees;

  assign s5_new_line = s5_valid && s5_write && (s5_page != s4_page) && ((held_dirty & s5_held) == '0);
  assign drain_frees = (held_page[drain_index] != s4_page) && !(s5_valid && s5_write && s5_held[drain_index]);

  always_comb begin
    claimed_lines = (WRITE_INDEX_BITS+2)'(s5_new_line);
    for (int e = 0; e < WRITE_LINES; e++) begin
      claimed_lines = claimed_lines + (WRITE_INDEX_BITS+2)'(held_dirty[e] && (held_page[e] != s4_page));
    end
  end

  assign bubble = s4_valid && s4_write
               && ((32'(claimed_lines) > WRITE_LINES)
                || ((32'(claimed_lines) == WRITE_LINES) && !(drain_done && drain_frees)));

  // --------------------------------------------------------------------------
  // Replays in flight
  // --------------------------------------------------------------------------
  for (genvar m = 0; m < MISS_BUFFERS; m++) begin : g_in_pipe
    assign replay_in_pipe[m] = (s4_valid && s4_replay && (s4_buffer == BUFFER_ID_BITS'(m)))
                            || (s5_valid && s5_replay && (s5_buffer == BUFFER_ID_BITS'(m)));
  end

  assign replays_busy = replay_valid || (replay_in_pipe != '0);

  // A replay finds its leaf, which stays pinned until the buffer frees,
  // unless a double error in its tag word lost it; it then hands out no
  // counter
  always_ff @(posedge clk) begin
    if (rst_n && s5_valid && s5_replay && !s5_counter_hit) begin
      assert (status != STATUS_OK);
    end
    if (rst_n && allocate) begin
      assert (free_buffers != '0);
    end
    if (rst_n && bump && !write_buffer_hit) begin
      assert (free_found);
    end
    for (int e = 0; e < WRITE_LINES; e++) begin
      if (rst_n && release_valid && (held_page[e] == release_page)) begin
        assert (!held_dirty[e]);
      end
    end
  end

endmodule
