// ============================================================================
// mtu_fill_port.sv
// Fill beat registers toward the banks
// ============================================================================

module mtu_fill_port
  import mtu_pkg::*;
  import mtu_tree_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_mode,

  // Key fill, always taken
  input  logic                                  key_valid,
  input  logic [BANK_BITS-1:0]                  key_bank,
  input  logic [BUFFER_ID_BITS-1:0]             key_buffer,
  input  logic                                  key_error,
  input  logic [KEY_ENTRY_BITS-1:0]             key_entry,
  input  logic [PAGE_BITS-1:0]                  key_page,

  // Walk fill beat, taken unless a key fill comes in the same cycle
  input  logic                                  walk_valid,
  input  logic                                  walk_error,
  input  logic                                  walk_from_line,
  input  logic                                  walk_half,
  input  logic [PAGE_BITS-1:0]                  walk_page,
  input  logic [BUFFER_ID_BITS-1:0]             walk_buffer,
  input  logic [LINE_BITS-1:0]                  walk_line,
  output logic                                  walk_sent,

  // Banks
  output logic [BANKS-1:0]                      fill_valid,
  output logic [BANKS-1:0]                      fill_key,
  output logic [BANKS-1:0]                      fill_error,
  output logic [BANKS-1:0]                      fill_beat,
  output logic [BANKS-1:0][BUFFER_ID_BITS-1:0]  fill_buffer,
  output logic [BANKS-1:0][BEAT_BITS-1:0]       fill_data,

  output logic                                  integrity_valid,
  output logic [PAGE_BITS-1:0]                  integrity_page
);

  logic                       beat_valid;
  logic [BANK_BITS-1:0]       beat_bank;
  logic [BEAT_BITS-1:0]       beat_data;
  logic                       beat_error;
  logic [PAGE_BITS-1:0]       beat_page;
  logic                       data_clock;
  logic                       key_q;
  logic                       error_q;
  logic                       half_q;
  logic [BUFFER_ID_BITS-1:0]  buffer_q;
  logic [BEAT_BITS-1:0]       data_q;

  assign walk_sent  = walk_valid && !key_valid;
  assign beat_valid = key_valid || walk_valid;
  assign beat_bank  = key_valid ? key_bank : walk_page[BANK_BITS-1:0];
  assign beat_error = key_valid ? key_error : walk_error;
  assign beat_page  = key_valid ? key_page : walk_page;

  always_comb begin
    beat_data = '0;
    if (key_valid) begin
      beat_data[KEY_ENTRY_BITS-1:0] = key_error ? '0 : key_entry;
    end
    else if (walk_from_line) begin
      beat_data = walk_half ? walk_line[LINE_BITS-1:BEAT_BITS] : walk_line[BEAT_BITS-1:0];
    end
  end

  // ------------------------------------------------------------------------
  // Beat registers, shared by the four banks
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid      <= '0;
      key_q           <= 1'b0;
      error_q         <= 1'b0;
      half_q          <= 1'b0;
      buffer_q        <= '0;
      integrity_valid <= 1'b0;
      integrity_page  <= '0;
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        fill_valid[b] <= beat_valid && (beat_bank == BANK_BITS'(b));
      end
      if (beat_valid) begin
        key_q    <= key_valid;
        error_q  <= beat_error;
        half_q   <= !key_valid && !walk_error && walk_half;
        buffer_q <= key_valid ? key_buffer : walk_buffer;
      end
      integrity_valid <= beat_valid && beat_error;
      integrity_page  <= beat_page;
    end
  end

  mtu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (!rst_n || beat_valid),
    .test_enable (scan_mode),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      data_q <= '0;
    end
    else begin
      data_q <= beat_data;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign fill_key[b]    = key_q;
    assign fill_error[b]  = error_q;
    assign fill_beat[b]   = half_q;
    assign fill_buffer[b] = buffer_q;
    assign fill_data[b]   = data_q;
  end

endmodule
