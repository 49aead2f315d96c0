// ============================================================================
// mtu_tree_pkg.sv
// Encodings shared by the tree unit's modules
// ============================================================================

package mtu_tree_pkg;

  import mtu_pkg::*;

  // ------------------------------------------------------------------------
  // Walks and identifiers
  // ------------------------------------------------------------------------
  localparam int LEAF_WALKS       = 16;
  localparam int WALK_SLOTS       = 17;
  localparam int WALK_ID_BITS     = 5;
  localparam int WRITEBACK_WALK   = 16;
  localparam int SIGN_ID          = 17;
  localparam int MISS_SLOTS       = 8;
  localparam int MISS_SLOT_BITS   = 3;
  localparam int KEY_ID_BASE      = 32;
  localparam int WB_BUFFERS       = 2;

  // ------------------------------------------------------------------------
  // Node cache geometry
  // ------------------------------------------------------------------------
  localparam int SETS             = 64;
  localparam int SET_BITS         = 6;
  localparam int NODE_TAG_BITS    = 19;
  localparam int KIND_BITS        = 4;
  localparam int LEVEL_BITS       = 4;

  // Line kinds follow the metadata region numbers (node at level L is L + 1)
  localparam logic [KIND_BITS-1:0] KIND_LEAF     = 4'd0;
  localparam logic [KIND_BITS-1:0] KIND_LEAF_MAC = 4'd1;
  localparam logic [KIND_BITS-1:0] KIND_L1       = 4'd2;
  localparam logic [KIND_BITS-1:0] KIND_L8       = 4'd9;
  localparam logic [KIND_BITS-1:0] KIND_ROOT     = 4'd10;

  // Tag word: kind, tag, state, parity, two spare bits
  localparam int TAG_WORD_BITS    = 28;

  typedef enum logic [1:0] {
    LINE_INVALID = 2'd0,
    LINE_PENDING = 2'd1,
    LINE_VALID   = 2'd2,
    LINE_LOCKED  = 2'd3
  } line_state_t;

  // ------------------------------------------------------------------------
  // Lookup pipeline
  // ------------------------------------------------------------------------
  typedef enum logic [2:0] {
    LOOKUP_PROBE      = 3'd0,
    LOOKUP_PROBE_LOCK = 3'd1,
    LOOKUP_FETCH      = 3'd2,
    LOOKUP_FETCH_LOCK = 3'd3,
    LOOKUP_ROOT       = 3'd4
  } lookup_mode_t;

  typedef enum logic [2:0] {
    RESULT_HIT    = 3'd0,
    RESULT_MISS   = 3'd1,
    RESULT_WAIT   = 3'd2,
    RESULT_ALLOC  = 3'd3,
    RESULT_LOCKED = 3'd4,
    RESULT_REPLAY = 3'd5,
    RESULT_ROOT   = 3'd6
  } result_t;

  // ------------------------------------------------------------------------
  // Data port operations
  // ------------------------------------------------------------------------
  typedef enum logic [2:0] {
    WALK_OP_VERIFY     = 3'd0,
    WALK_OP_MAC        = 3'd1,
    WALK_OP_FILL       = 3'd2,
    WALK_OP_ZERO_FILL  = 3'd3,
    WALK_OP_ERROR_FILL = 3'd4,
    WALK_OP_ZERO_LINE  = 3'd5,
    WALK_OP_DROP       = 3'd6
  } walk_op_t;

  typedef enum logic [2:0] {
    WB_OP_READ        = 3'd0,
    WB_OP_SIGN_LINE   = 3'd1,
    WB_OP_SIGN_BUFFER = 3'd2,
    WB_OP_WRITE       = 3'd3,
    WB_OP_UNLOCK      = 3'd4,
    WB_OP_DROP        = 3'd5
  } wb_op_t;

  // ------------------------------------------------------------------------
  // Line addressing
  // ------------------------------------------------------------------------
  function automatic logic [PAGE_BITS-1:0] line_index(
    input logic [KIND_BITS-1:0] kind,
    input logic [PAGE_BITS-1:0] page
  );
    logic [PAGE_BITS-1:0] index;
    case (kind)
      4'd0:    index = page;
      4'd1:    index = page >> 3;
      4'd2:    index = page >> 3;
      4'd3:    index = page >> 6;
      4'd4:    index = page >> 9;
      4'd5:    index = page >> 12;
      4'd6:    index = page >> 15;
      4'd7:    index = page >> 18;
      4'd8:    index = page >> 21;
      default: index = page >> 24;
    endcase
    return index;
  endfunction

  // Counter slot of the page's child within a node, or MAC slot within a
  // leaf-MAC line
  function automatic logic [2:0] line_slot(
    input logic [KIND_BITS-1:0] kind,
    input logic [23:0]          page
  );
    logic [2:0] slot;
    case (kind)
      4'd3:    slot = page[5:3];
      4'd4:    slot = page[8:6];
      4'd5:    slot = page[11:9];
      4'd6:    slot = page[14:12];
      4'd7:    slot = page[17:15];
      4'd8:    slot = page[20:18];
      4'd9:    slot = page[23:21];
      default: slot = page[2:0];
    endcase
    return slot;
  endfunction

  // Set and tag bits of a line, as looked up in the node cache
  function automatic logic [SET_BITS+NODE_TAG_BITS-1:0] line_key(
    input logic [KIND_BITS-1:0] kind,
    input logic [PAGE_BITS-1:0] page
  );
    logic [SET_BITS+NODE_TAG_BITS-1:0] key;
    case (kind)
      4'd0:    key = page[24:0];
      4'd1:    key = page[27:3];
      4'd2:    key = page[27:3];
      4'd3:    key = {3'b000, page[27:6]};
      4'd4:    key = {6'b000000, page[27:9]};
      4'd5:    key = {9'b000000000, page[27:12]};
      4'd6:    key = {12'b000000000000, page[27:15]};
      4'd7:    key = {15'b000000000000000, page[27:18]};
      4'd8:    key = {18'b000000000000000000, page[27:21]};
      default: key = {21'b000000000000000000000, page[27:24]};
    endcase
    return key;
  endfunction

  // Counter and MAC fields of a line, selected with plain multiplexers
  function automatic logic [NODE_CTR_BITS-1:0] line_counter(
    input logic [LINE_BITS-1:0] line,
    input logic [2:0]           slot
  );
    logic [NODE_CTR_BITS-1:0] value;
    value = '0;
    for (int c = 0; c < NODE_ARITY; c++) begin
      if (slot == 3'(c)) begin
        value = line[c*NODE_CTR_BITS +: NODE_CTR_BITS];
      end
    end
    return value;
  endfunction

  function automatic logic [MAC_BITS-1:0] line_mac(
    input logic [LINE_BITS-1:0] line,
    input logic [2:0]           slot
  );
    logic [MAC_BITS-1:0] value;
    value = '0;
    for (int c = 0; c < NODE_ARITY; c++) begin
      if (slot == 3'(c)) begin
        value = line[c*MAC_BITS +: MAC_BITS];
      end
    end
    return value;
  endfunction

  function automatic logic [LEVEL_BITS-1:0] kind_level(
    input logic [KIND_BITS-1:0] kind
  );
    return (kind >= KIND_L1) ? kind - 4'd1 : 4'd0;
  endfunction

endpackage
