// ============================================================================
// mtu_pkg.sv
// Shared widths, encodings and line layouts
// ============================================================================

package mtu_pkg;

  // ------------------------------------------------------------------------
  // Request and response fields
  // ------------------------------------------------------------------------
  localparam int ADDR_BITS     = 52;
  localparam int TENANT_BITS   = 12;
  localparam int TAG_BITS      = 10;
  localparam int KEY_SLOT_BITS = 6;
  localparam int MAJOR_BITS    = 64;
  localparam int MINOR_BITS    = 7;
  localparam int STATUS_BITS   = 3;

  // Protected range: 2^28 pages of 4 KB, 64 lines a page
  localparam int PAGE_BITS     = 28;
  localparam int LINE_IN_PAGE  = 6;
  localparam int BANKS         = 4;
  localparam int BANK_BITS     = 2;

  typedef enum logic [STATUS_BITS-1:0] {
    STATUS_OK        = 3'd0,
    STATUS_KEY_FAULT = 3'd1,
    STATUS_INTEGRITY = 3'd2,
    STATUS_RETRY     = 3'd3,
    STATUS_UNINIT    = 3'd4
  } status_t;

  // ------------------------------------------------------------------------
  // Lines, beats and counters
  // ------------------------------------------------------------------------
  localparam int LINE_BITS     = 512;
  localparam int BEAT_BITS     = 256;
  localparam int NODE_CTR_BITS = 56;
  localparam int MAC_BITS      = 64;
  localparam int NODE_ARITY    = 8;
  localparam int TREE_LEVELS   = 8;
  localparam int ROOTS         = 16;

  // Leaf half h (bits 256h+255 .. 256h): major[32h+31:32h] in its low 32 bits,
  // then minors 32h .. 32h+31, seven bits each
  localparam int HALF_MAJOR_BITS = 32;
  localparam int HALF_MINORS     = 32;

  // Node line: counter j in bits 56j+55 .. 56j, MAC in bits 511 .. 448
  localparam int NODE_MAC_LSB  = NODE_ARITY * NODE_CTR_BITS;

  // Key table entry in DRAM, 16 a line, entry k in bits 32k+31 .. 32k
  localparam int KEY_ENTRY_BITS   = 32;
  localparam int KEY_ENTRIES_LINE = 16;
  localparam int KEY_OWNER_LSB    = 0;
  localparam int KEY_SLOT_LSB     = 12;
  localparam int KEY_VALID_BIT    = 18;

  // ------------------------------------------------------------------------
  // Metadata regions (mdp_req_addr = {region, index})
  // ------------------------------------------------------------------------
  localparam int MDP_ADDR_BITS   = 32;
  localparam int MDP_INDEX_BITS  = 28;
  localparam int MDP_ID_BITS     = 6;
  localparam int MDP_CREDITS     = 8;

  typedef enum logic [3:0] {
    REGION_LEAF     = 4'd0,
    REGION_LEAF_MAC = 4'd1,
    REGION_L1       = 4'd2,
    REGION_L2       = 4'd3,
    REGION_L3       = 4'd4,
    REGION_L4       = 4'd5,
    REGION_L5       = 4'd6,
    REGION_L6       = 4'd7,
    REGION_L7       = 4'd8,
    REGION_L8       = 4'd9,
    REGION_KEY      = 4'd15
  } region_t;

  // ------------------------------------------------------------------------
  // Verify port
  // ------------------------------------------------------------------------
  localparam int VFY_ID_BITS    = 5;
  localparam int VFY_LEVEL_BITS = 4;
  localparam int VFY_ADDR_BITS  = 28;

  typedef enum logic {
    VFY_OP_VERIFY = 1'b0,
    VFY_OP_SIGN   = 1'b1
  } vfy_op_t;

  // ------------------------------------------------------------------------
  // Bank boundary
  // ------------------------------------------------------------------------
  localparam int BANK_REQ_CREDITS  = 4;
  localparam int BANK_RSP_CREDITS  = 4;
  localparam int BANK_MISS_CREDITS = 2;
  localparam int BUFFER_ID_BITS    = 3;
  localparam int BANK_SCAN_CHAINS  = 4;

  // ------------------------------------------------------------------------
  // Top scan: chains 0-15 run through the banks, 16-18 core, 19 APB
  // ------------------------------------------------------------------------
  localparam int TOP_SCAN_CHAINS   = 20;

endpackage
