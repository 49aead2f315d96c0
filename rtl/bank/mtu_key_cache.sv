// ============================================================================
// mtu_key_cache.sv
// Key-ID cache: two ways of 256 sets with SECDED and LRU
// ============================================================================

// Entry: {tag[17:0], key slot[5:0], owner[11:0], key table valid, valid},
// 38 bits with 7 check bits in the low 45 bits of a 64-bit word. Set is
// page[9:2] and tag page[27:10]. A double error reads as an invalid entry.
module mtu_key_cache
  import mtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Lookup index (S3)
  input  logic                      lookup_valid,
  input  logic [7:0]                lookup_set,

  // Background write (sweep, invalidation, install)
  input  logic                      write_valid,
  input  logic [1:0]                write_way_mask,
  input  logic [7:0]                write_set,
  input  logic                      write_entry_valid,
  input  logic                      write_key_valid,
  input  logic [TENANT_BITS-1:0]    write_owner,
  input  logic [KEY_SLOT_BITS-1:0]  write_slot,
  input  logic [17:0]               write_tag,

  // Compare (S4)
  input  logic [PAGE_BITS-1:0]      compare_page,
  output logic                      hit,
  output logic                      hit_way,
  output logic                      hit_key_valid,
  output logic [TENANT_BITS-1:0]    hit_owner,
  output logic [KEY_SLOT_BITS-1:0]  hit_slot,

  // Replacement
  input  logic                      clear,
  input  logic                      touch_valid,
  input  logic [7:0]                touch_set,
  input  logic                      touch_way,
  input  logic [7:0]                victim_set,
  output logic                      victim_way
);

  localparam int DATA_BITS  = 38;
  localparam int CHECK_BITS = 6;
  localparam int CODE_BITS  = DATA_BITS + CHECK_BITS + 1;

  logic [DATA_BITS-1:0] write_data;
  logic [CODE_BITS-1:0] write_code;
  logic [1:0][63:0]     read_word;
  logic [1:0][DATA_BITS-1:0] entry;
  logic [1:0]           double_error;
  logic [1:0]           way_hit;
  logic [255:0]         replace_way;

  assign write_data = {write_tag, write_slot, write_owner, write_key_valid, write_entry_valid};

  mtu_bank_secded_encode #(
    .DATA_BITS  (DATA_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_encode (
    .data (write_data),
    .code (write_code)
  );

  // Ways
  for (genvar way = 0; way < 2; way++) begin : g_way
    logic unused_single;

    mtu_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (write_valid ? write_way_mask[way] : lookup_valid),
      .write      (write_valid),
      .address    (write_valid ? write_set : lookup_set),
      .write_data ({{(64-CODE_BITS){1'b0}}, write_code}),
      .read_data  (read_word[way])
    );

    mtu_bank_secded_decode #(
      .DATA_BITS  (DATA_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_decode (
      .code         (read_word[way][CODE_BITS-1:0]),
      .data         (entry[way]),
      .single_error (unused_single),
      .double_error (double_error[way])
    );

    assign way_hit[way] = entry[way][0] && !double_error[way] && (entry[way][37:20] == compare_page[27:10]);
  end

  // Hit selection
  assign hit           = |way_hit;
  assign hit_way       = way_hit[1];
  assign hit_key_valid = way_hit[1] ? entry[1][1]     : entry[0][1];
  assign hit_owner     = way_hit[1] ? entry[1][13:2]  : entry[0][13:2];
  assign hit_slot      = way_hit[1] ? entry[1][19:14] : entry[0][19:14];

  // LRU: one bit a set names the way to replace
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_way <= '0;
    end
    else if (clear) begin
      replace_way <= '0;
    end
    else if (touch_valid) begin
      replace_way[touch_set] <= !touch_way;
    end
  end

  assign victim_way = replace_way[victim_set];

  logic unused_upper;
  assign unused_upper = ^{compare_page[9:0], read_word[0][63:CODE_BITS], read_word[1][63:CODE_BITS]};

endmodule
