// ============================================================================
// mtu_line_install.sv
// Leaf install into the counter cache and dirty eviction
// ============================================================================

// One install at a time. A clean or invalid victim is replaced at once: the
// tag is read, and the new tag written in the next cycle while lookups are
// held, so no lookup of the old page can be in flight. A dirty victim is
// first offered on wb_req and dropped only after the grant. Lookups that
// read the old tag before the drop may still bump it, so its data is read
// out after they have passed and the write buffer has let go of the line.
// A set that holds a lost leaf (a dirty way whose tag reads invalid, after a
// double error in its tag word) takes no leaf: the install ends in the next
// cycle with done_error in place of done, and the way stays as it is until
// the next tag sweep, of a core reset or of a new tree.
module mtu_line_install
  import mtu_pkg::*;
#(
  parameter int MISS_BUFFERS = 2
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_mode,

  // Miss buffer offering a complete leaf
  input  logic                                      request,
  input  logic [BUFFER_ID_BITS-1:0]                 request_buffer,
  input  logic [PAGE_BITS-1:0]                      request_page,
  output logic                                      done,
  output logic                                      done_error,
  output logic [BUFFER_ID_BITS-1:0]                 buffer,
  input  logic [MISS_BUFFERS-1:0]                   pinned,
  input  logic [MISS_BUFFERS-1:0][PAGE_BITS-1:0]    pinned_page,

  // Lookups in flight
  input  logic                                      s4_valid,
  input  logic [PAGE_BITS-1:0]                      s4_page,
  input  logic                                      s5_valid,
  input  logic [PAGE_BITS-1:0]                      s5_page,

  // Tag access
  output logic                                      tag_request,
  output logic                                      tag_force,
  output logic                                      tag_write,
  output logic [3:0]                                tag_way_mask,
  output logic [4:0]                                tag_set,
  output logic [20:0]                               tag_tag,
  input  logic                                      tag_granted,
  input  logic [3:0]                                way_valid,
  input  logic [3:0][20:0]                          way_tag,

  // Replacement state
  output logic [4:0]                                victim_set,
  input  logic [1:0]                                victim_way,
  input  logic [3:0]                                victim_dirty,
  output logic                                      touch_valid,
  output logic [1:0]                                touch_way,
  output logic                                      dirty_clear_valid,

  // Data access
  output logic                                      data_valid,
  output logic                                      data_write,
  output logic                                      data_half,
  output logic [1:0]                                data_way,
  input  logic                                      data_done,
  input  logic [3:0][BEAT_BITS-1:0]                 data_out,

  // Write buffer
  input  logic                                      evict_in_buffer,
  input  logic                                      evict_buffer_dirty,
  output logic                                      release_valid,
  output logic [PAGE_BITS-1:0]                      release_page,

  // Eviction state for the pipeline and the miss port
  output logic                                      evict_active,
  output logic                                      evict_hold,
  output logic [PAGE_BITS-1:0]                      evict_page,
  output logic                                      waiting,

  // Write-back port
  output logic                                      wb_req_valid,
  output logic [PAGE_BITS-1:0]                      wb_req_page,
  input  logic                                      wb_grant,
  output logic                                      wb_valid,
  output logic                                      wb_beat,
  output logic [BEAT_BITS-1:0]                      wb_data
);

  typedef enum logic [3:0] {
    IDLE,
    READ_TAGS,
    CHOOSE,
    OFFER,
    DROP,
    SETTLE,
    RELEASE,
    READ_LOW,
    SEND_LOW,
    READ_HIGH,
    SEND_HIGH,
    WRITE_LINE,
    LOST
  } state_t;

  state_t                    state;
  logic [BUFFER_ID_BITS-1:0] buffer_latched;
  logic [PAGE_BITS-1:0]      page;
  logic [1:0]                way;
  logic [1:0]                settle_count;

  assign buffer     = buffer_latched;
  assign victim_set = page[6:2];
  assign tag_set    = page[6:2];
  assign tag_tag    = page[27:7];

  // --------------------------------------------------------------------------
  // Victim choice
  // --------------------------------------------------------------------------
  logic [3:0]           way_page_busy;
  logic [3:0]           way_usable;
  logic [3:0]           way_clean;
  logic [3:0][PAGE_BITS-1:0] way_page;
  logic                 any_invalid;
  logic [1:0]           first_invalid;
  logic                 any_usable;
  logic [1:0]           first_usable;
  logic                 any_clean;
  logic [1:0]           first_clean;
  logic [1:0]           chosen;
  logic                 chosen_dirty;
  logic                 lost_leaf;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [MISS_BUFFERS-1:0] pin_match;

    assign way_page[w] = {way_tag[w], page[6:0]};

    for (genvar m = 0; m < MISS_BUFFERS; m++) begin : g_pin
      assign pin_match[m] = pinned[m] && (pinned_page[m] == way_page[w]);
    end

    assign way_page_busy[w] = (|pin_match)
                           || (s4_valid && (s4_page == way_page[w]))
                           || (s5_valid && (s5_page == way_page[w]));
    assign way_usable[w]    = way_valid[w] && !way_page_busy[w];
    assign way_clean[w]     = way_usable[w] && !victim_dirty[w];
  end

  // A clean way goes before a dirty PLRU victim. A dirty eviction holds the
  // install until the tree grants one of its two shared write-back buffers,
  // which can take a whole write-back to the root.
  always_comb begin
    any_invalid   = 1'b0;
    first_invalid = '0;
    any_usable    = 1'b0;
    first_usable  = '0;
    any_clean     = 1'b0;
    first_clean   = '0;
    for (int w = 3; w >= 0; w--) begin
      if (!way_valid[w]) begin
        any_invalid   = 1'b1;
        first_invalid = 2'(w);
      end
      if (way_usable[w]) begin
        any_usable   = 1'b1;
        first_usable = 2'(w);
      end
      if (way_clean[w]) begin
        any_clean   = 1'b1;
        first_clean = 2'(w);
      end
    end
    if (any_invalid) begin
      chosen = first_invalid;
    end
    else if (way_clean[victim_way]) begin
      chosen = victim_way;
    end
    else if (any_clean) begin
      chosen = first_clean;
    end
    else if (way_usable[victim_way]) begin
      chosen = victim_way;
    end
    else begin
      chosen = first_usable;
    end
  end

  assign chosen_dirty = way_valid[chosen] && victim_dirty[chosen];

  // Only a double error makes a dirty way read invalid: a way is dirty only
  // after a bump on a hit, and the tag write of each install clears it.
  assign lost_leaf = |(victim_dirty & ~way_valid);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      buffer_latched <= '0;
      way            <= '0;
      settle_count   <= '0;
      wb_req_valid   <= 1'b0;
      wb_valid       <= 1'b0;
      wb_beat        <= 1'b0;
    end
    else begin
      wb_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request) begin
            buffer_latched <= request_buffer;
            state          <= READ_TAGS;
          end
        end

        READ_TAGS: begin
          if (tag_granted) begin
            state <= CHOOSE;
          end
        end

        // A lost leaf in the set: no install. No usable way: give the leaf
        // back and try again later.
        CHOOSE: begin
          way <= chosen;
          if (lost_leaf) begin
            state <= LOST;
          end
          else if (!any_invalid && !any_usable) begin
            state <= IDLE;
          end
          else if (chosen_dirty) begin
            wb_req_valid <= 1'b1;
            state        <= OFFER;
          end
          else begin
            state <= WRITE_LINE;
          end
        end

        OFFER: begin
          if (wb_grant) begin
            wb_req_valid <= 1'b0;
            state        <= DROP;
          end
        end

        DROP: begin
          if (tag_granted) begin
            settle_count <= '1;
            state        <= SETTLE;
          end
        end

        SETTLE: begin
          settle_count <= settle_count - 1'b1;
          if (settle_count == '0) begin
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (!evict_buffer_dirty) begin
            state <= READ_LOW;
          end
        end

        READ_LOW: begin
          if (data_done) begin
            state <= SEND_LOW;
          end
        end

        SEND_LOW: begin
          wb_valid <= 1'b1;
          wb_beat  <= 1'b0;
          state    <= READ_HIGH;
        end

        READ_HIGH: begin
          if (data_done) begin
            state <= SEND_HIGH;
          end
        end

        SEND_HIGH: begin
          wb_valid <= 1'b1;
          wb_beat  <= 1'b1;
          state    <= WRITE_LINE;
        end

        WRITE_LINE: begin
          if (data_done) begin
            state <= IDLE;
          end
        end

        LOST: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Page of the leaf being installed, then of the victim
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      page <= request_page;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHOOSE) begin
      evict_page <= way_page[chosen];
    end
  end

  assign wb_req_page = evict_page;

  logic beat_load;
  logic beat_clk;

  assign beat_load = (state == SEND_LOW) || (state == SEND_HIGH);

  mtu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load || !rst_n),
    .test_enable (scan_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    wb_data <= data_out[{way[1], state == SEND_HIGH}];
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign done       = (state == WRITE_LINE) && data_done;
  assign done_error = (state == LOST);

  // Tags are read in a free slot. The new tag of a clean replacement is
  // written in the next cycle, with lookups held so that none can read the
  // old tag in between.
  logic replace_clean;

  assign replace_clean = (state == CHOOSE) && !lost_leaf && (any_invalid || any_usable) && !chosen_dirty;
  assign tag_request   = (state == READ_TAGS) || (state == DROP) || replace_clean;
  assign tag_force     = replace_clean;
  assign tag_write    = (state != READ_TAGS);
  assign tag_way_mask = (state == READ_TAGS) ? 4'b1111
                      : (state == CHOOSE)    ? 4'(1) << chosen
                      : 4'(1) << way;

  logic replace_now;

  assign replace_now       = (tag_request && tag_write && tag_granted);
  assign touch_valid       = replace_now;
  assign touch_way         = (state == CHOOSE) ? chosen : way;
  assign dirty_clear_valid = replace_now;

  // An empty way holds no page. Its swept tag reads as zero, so releasing it
  // would drop the write-buffer line of another page of the set.
  assign release_valid = (replace_clean && !any_invalid)
                      || ((state == RELEASE) && evict_in_buffer && !evict_buffer_dirty);
  assign release_page  = (state == CHOOSE) ? way_page[chosen] : evict_page;

  assign data_valid = (state == READ_LOW) || (state == READ_HIGH) || (state == WRITE_LINE);
  assign data_write = (state == WRITE_LINE);
  assign data_half  = (state == READ_HIGH);
  assign data_way   = way;

  assign evict_active = (state == OFFER) || (state == DROP) || (state == SETTLE) || (state == RELEASE)
                     || (state == READ_LOW) || (state == SEND_LOW) || (state == READ_HIGH);
  assign evict_hold   = (state == OFFER);

  assign waiting = (state == READ_TAGS) || (state == DROP) || (state == RELEASE && evict_in_buffer)
                || data_valid;

  // The buffer that the install ends on still holds the latched page
  always_ff @(posedge clk) begin
    if (rst_n && (done || done_error)) begin
      for (int m = 0; m < MISS_BUFFERS; m++) begin
        if (buffer_latched == BUFFER_ID_BITS'(m)) begin
          assert (pinned_page[m] == page);
        end
      end
    end
  end

endmodule
