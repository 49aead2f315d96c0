// ============================================================================
// mtu_bank_maintenance.sv
// Tag sweep, tree drop, key invalidation and key-ID cache installs
// ============================================================================

module mtu_bank_maintenance
  import mtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Invalidation command
  input  logic                      inval_valid,
  input  logic                      inval_all,
  input  logic [PAGE_BITS-1:0]      inval_page,
  output logic                      inval_done,
  output logic                      ready,

  // Drop of every entry for a new tree
  input  logic                      drop_valid,
  output logic                      drop_done,
  output logic                      dropping,

  // Invalidation window for the miss buffers
  output logic                      apply,
  output logic                      window_active,
  output logic                      window_all,
  output logic [PAGE_BITS-1:0]      window_page,
  input  logic                      replays_in_pipe,

  // Key entry offered by a miss buffer
  input  logic                      install_valid,
  input  logic [PAGE_BITS-1:0]      install_page,
  input  logic                      install_key_valid,
  input  logic [TENANT_BITS-1:0]    install_owner,
  input  logic [KEY_SLOT_BITS-1:0]  install_slot,
  output logic                      install_done,
  output logic [7:0]                victim_set,
  input  logic                      victim_way,
  output logic                      touch_valid,
  output logic                      touch_way,

  // Key-ID cache write
  output logic                      key_request,
  output logic                      key_force,
  input  logic                      key_granted,
  output logic [1:0]                key_way_mask,
  output logic [7:0]                key_set,
  output logic                      key_entry_valid,
  output logic                      key_key_valid,
  output logic [TENANT_BITS-1:0]    key_owner,
  output logic [KEY_SLOT_BITS-1:0]  key_slot,
  output logic [17:0]               key_tag,

  // Counter tag sweep
  output logic                      tag_sweep,
  output logic [4:0]                tag_sweep_set
);

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    CLEAR_PAGE,
    CLEAR_ALL,
    FLUSH
  } state_t;

  state_t               state;
  logic [7:0]           index;
  logic [2:0]           flush_count;
  logic                 command_all;
  logic [PAGE_BITS-1:0] command_page;
  logic                 drop_pending;
  logic                 installing;

  assign apply      = inval_valid && (state == IDLE);
  assign installing = (state == IDLE) && !inval_valid && !drop_pending && install_valid;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= SWEEP;
      index        <= '0;
      flush_count  <= '0;
      ready        <= 1'b0;
      inval_done   <= 1'b0;
      command_all  <= 1'b0;
      command_page <= '0;
      drop_pending <= 1'b0;
      drop_done    <= 1'b0;
      dropping     <= 1'b0;
      tag_sweep    <= 1'b1;
    end
    else begin
      inval_done <= 1'b0;
      drop_done  <= 1'b0;
      case (state)
        // The counter tags take the first 32 sets. Their flag is a register
        // of its own, since it selects the tag macros' write data.
        SWEEP: begin
          index <= index + 1'b1;
          if (index == 8'd31) begin
            tag_sweep <= 1'b0;
          end
          if (index == 8'd255) begin
            ready     <= 1'b1;
            drop_done <= dropping;
            dropping  <= 1'b0;
            state     <= IDLE;
          end
        end

        // A drop runs the reset's sweep again
        IDLE: begin
          if (apply) begin
            command_all  <= inval_all;
            command_page <= inval_page;
            index        <= '0;
            state        <= inval_all ? CLEAR_ALL : CLEAR_PAGE;
          end
          else if (drop_pending) begin
            drop_pending <= 1'b0;
            dropping     <= 1'b1;
            tag_sweep    <= 1'b1;
            index        <= '0;
            state        <= SWEEP;
          end
        end

        CLEAR_PAGE: begin
          if (key_granted) begin
            flush_count <= '1;
            state       <= FLUSH;
          end
        end

        CLEAR_ALL: begin
          index <= index + 1'b1;
          if (index == 8'd255) begin
            flush_count <= '1;
            state       <= FLUSH;
          end
        end

        // Lookups that read an entry before it was cleared leave the pipeline
        FLUSH: begin
          if (flush_count != '0) begin
            flush_count <= flush_count - 1'b1;
          end
          else if (!replays_in_pipe) begin
            inval_done <= 1'b1;
            state      <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Held through an invalidation that is still running
      if (drop_valid) begin
        drop_pending <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  assign window_active = apply || (state == CLEAR_PAGE) || (state == CLEAR_ALL) || (state == FLUSH);
  assign window_all    = apply ? inval_all : command_all;
  assign window_page   = apply ? inval_page : command_page;

  // --------------------------------------------------------------------------
  // Key-ID cache writes
  // --------------------------------------------------------------------------
  assign victim_set = install_page[9:2];

  assign key_request = (state == SWEEP) || (state == CLEAR_ALL) || (state == CLEAR_PAGE) || installing;
  assign key_force   = (state == SWEEP) || (state == CLEAR_ALL);

  always_comb begin
    key_way_mask    = 2'b11;
    key_set         = index;
    key_entry_valid = 1'b0;
    key_key_valid   = 1'b0;
    key_owner       = '0;
    key_slot        = '0;
    key_tag         = '0;
    if (state == CLEAR_PAGE) begin
      key_set = command_page[9:2];
    end
    else if (installing) begin
      key_way_mask    = victim_way ? 2'b10 : 2'b01;
      key_set         = install_page[9:2];
      key_entry_valid = 1'b1;
      key_key_valid   = install_key_valid;
      key_owner       = install_owner;
      key_slot        = install_slot;
      key_tag         = install_page[27:10];
    end
  end

  assign install_done = installing && key_granted;
  assign touch_valid  = install_done;
  assign touch_way    = victim_way;

  logic unused_bank_bits;
  assign unused_bank_bits = ^install_page[1:0];

  assign tag_sweep_set = index[4:0];

endmodule
