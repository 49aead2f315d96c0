// ============================================================================
// mtu_counter_cache.sv
// Counter cache: tags, leaf data pair, PLRU and dirty bits
// ============================================================================

// Four ways of 32 sets. Tag word {tag[20:0], valid} with 6 check bits in the
// low 28 bits of each 46-bit tag macro, one way per macro. Data macros 0 and
// 1 hold halves 0 and 1 of ways 0 and 1, macros 2 and 3 those of ways 2 and
// 3, at address {set, way[0]}. Dirty bits sit in flops beside the PLRU, so a
// write hit never rewrites a tag.
module mtu_counter_cache
  import mtu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Tag lookup index (S3)
  input  logic                           tag_lookup_valid,
  input  logic [4:0]                     tag_lookup_set,

  // Tag background access (sweep, install)
  input  logic                           tag_bg_valid,
  input  logic                           tag_bg_write,
  input  logic [3:0]                     tag_bg_way_mask,
  input  logic [4:0]                     tag_bg_set,
  input  logic                           tag_bg_entry_valid,
  input  logic [20:0]                    tag_bg_tag,

  // Compare and data index (S4)
  input  logic                           compare_valid,
  input  logic [PAGE_BITS-1:0]           compare_page,
  output logic                           hit,
  output logic [1:0]                     hit_way,
  output logic [3:0]                     way_valid,
  output logic [3:0][20:0]               way_tag,

  // Write buffer drain, full line to one pair
  input  logic                           drain_valid,
  input  logic [4:0]                     drain_set,
  input  logic [1:0]                     drain_way,
  input  logic [LINE_BITS-1:0]           drain_line,
  output logic                           drain_done,

  // Install engine: full line write or one half read
  input  logic                           install_valid,
  input  logic                           install_write,
  input  logic                           install_half,
  input  logic [4:0]                     install_set,
  input  logic [1:0]                     install_way,
  input  logic [LINE_BITS-1:0]           install_line,
  output logic                           install_done,

  // Read data of the four macros
  output logic [3:0][BEAT_BITS-1:0]      data_out,

  // PLRU and dirty bits, cleared together for a new tree
  input  logic                           clear,
  input  logic                           touch_valid,
  input  logic [4:0]                     touch_set,
  input  logic [1:0]                     touch_way,
  input  logic                           dirty_set_valid,
  input  logic [4:0]                     dirty_set_set,
  input  logic [1:0]                     dirty_set_way,
  input  logic                           dirty_clear_valid,
  input  logic [4:0]                     dirty_clear_set,
  input  logic [1:0]                     dirty_clear_way,
  input  logic [4:0]                     victim_set,
  output logic [1:0]                     victim_way,
  output logic [3:0]                     victim_dirty
);

  localparam int DATA_BITS  = 22;
  localparam int CHECK_BITS = 5;
  localparam int CODE_BITS  = DATA_BITS + CHECK_BITS + 1;

  // --------------------------------------------------------------------------
  // Tags
  // --------------------------------------------------------------------------
  logic [CODE_BITS-1:0]       tag_write_code;
  logic [3:0][45:0]           tag_word;
  logic [3:0][DATA_BITS-1:0]  tag_entry;
  logic [3:0]                 tag_double_error;
  logic [3:0]                 way_hit;

  mtu_bank_secded_encode #(
    .DATA_BITS  (DATA_BITS),
    .CHECK_BITS (CHECK_BITS)
  ) u_encode (
    .data ({tag_bg_tag, tag_bg_entry_valid}),
    .code (tag_write_code)
  );

  for (genvar way = 0; way < 4; way++) begin : g_tag
    logic unused_single;

    mtu_sram_32x46 u_sram (
      .clk        (clk),
      .enable     (tag_bg_valid ? tag_bg_way_mask[way] : tag_lookup_valid),
      .write      (tag_bg_valid && tag_bg_write),
      .address    (tag_bg_valid ? tag_bg_set : tag_lookup_set),
      .write_data ({{(46-CODE_BITS){1'b0}}, tag_write_code}),
      .read_data  (tag_word[way])
    );

    mtu_bank_secded_decode #(
      .DATA_BITS  (DATA_BITS),
      .CHECK_BITS (CHECK_BITS)
    ) u_decode (
      .code         (tag_word[way][CODE_BITS-1:0]),
      .data         (tag_entry[way]),
      .single_error (unused_single),
      .double_error (tag_double_error[way])
    );

    assign way_valid[way] = tag_entry[way][0] && !tag_double_error[way];
    assign way_tag[way]   = tag_entry[way][21:1];
    assign way_hit[way]   = way_valid[way] && (way_tag[way] == compare_page[27:7]);
  end

  assign hit     = |way_hit;
  assign hit_way = {way_hit[2] | way_hit[3], way_hit[1] | way_hit[3]};

  // --------------------------------------------------------------------------
  // Data pair access
  // --------------------------------------------------------------------------
  // A lookup read owns its pair. The write buffer drain takes the other pair
  // or an idle one, and the install engine what is left.
  logic [1:0] read_pair;
  logic [1:0] drain_pair;
  logic [1:0] install_pair;
  logic [4:0] lookup_set;

  assign lookup_set = compare_page[6:2];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign read_pair[pair]    = compare_valid && (way_hit[2*pair] || way_hit[2*pair+1]);
    assign drain_pair[pair]   = drain_valid && (drain_way[1] == pair[0]) && !read_pair[pair];
    assign install_pair[pair] = install_valid && (install_way[1] == pair[0]) && !read_pair[pair] && !drain_pair[pair];

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic       macro_enable;
      logic       macro_write;
      logic [5:0] macro_address;
      logic [BEAT_BITS-1:0] macro_write_data;

      always_comb begin
        if (read_pair[pair]) begin
          macro_enable  = 1'b1;
          macro_write   = 1'b0;
          macro_address = {lookup_set, hit_way[0]};
        end
        else if (drain_pair[pair]) begin
          macro_enable  = 1'b1;
          macro_write   = 1'b1;
          macro_address = {drain_set, drain_way[0]};
        end
        else begin
          macro_enable  = install_pair[pair] && (install_write || (install_half == half[0]));
          macro_write   = install_write;
          macro_address = {install_set, install_way[0]};
        end
      end

      assign macro_write_data = drain_pair[pair] ? drain_line[half*BEAT_BITS +: BEAT_BITS]
                                                 : install_line[half*BEAT_BITS +: BEAT_BITS];

      mtu_sram_64x256 u_sram (
        .clk        (clk),
        .enable     (macro_enable),
        .write      (macro_write),
        .address    (macro_address),
        .write_data (macro_write_data),
        .read_data  (data_out[2*pair+half])
      );
    end
  end

  assign drain_done   = |drain_pair;
  assign install_done = |install_pair;

  // --------------------------------------------------------------------------
  // Tree PLRU and dirty bits
  // --------------------------------------------------------------------------
  // PLRU bit 0 points to the pair to replace, bits 1 and 2 to the way within
  // pair 0 and pair 1.
  logic [31:0][2:0] plru;
  logic [31:0][3:0] dirty;
  logic [2:0]       victim_plru;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plru <= '0;
    end
    else if (clear) begin
      plru <= '0;
    end
    else if (touch_valid) begin
      plru[touch_set][0] <= !touch_way[1];
      if (touch_way[1]) begin
        plru[touch_set][2] <= !touch_way[0];
      end
      else begin
        plru[touch_set][1] <= !touch_way[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
    end
    else if (clear) begin
      dirty <= '0;
    end
    else begin
      if (dirty_clear_valid) begin
        dirty[dirty_clear_set][dirty_clear_way] <= 1'b0;
      end
      if (dirty_set_valid) begin
        dirty[dirty_set_set][dirty_set_way] <= 1'b1;
      end
    end
  end

  assign victim_plru  = plru[victim_set];
  assign victim_way   = victim_plru[0] ? {1'b1, victim_plru[2]} : {1'b0, victim_plru[1]};
  assign victim_dirty = dirty[victim_set];

  logic unused_upper;
  assign unused_upper = ^{compare_page[1:0], tag_word[0][45:CODE_BITS], tag_word[1][45:CODE_BITS],
                          tag_word[2][45:CODE_BITS], tag_word[3][45:CODE_BITS]};

endmodule
