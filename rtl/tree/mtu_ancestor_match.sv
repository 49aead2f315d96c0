// ============================================================================
// mtu_ancestor_match.sv
// Levels at which a new leaf would wait for a walk
// ============================================================================

module mtu_ancestor_match
  import mtu_pkg::*;
  import mtu_tree_pkg::*;
(
  input  logic [PAGE_BITS-1:3]                    leaf,
  input  logic [LEAF_WALKS-1:0]                   walk_active,
  input  logic [LEAF_WALKS-1:0][PAGE_BITS-1:3]    walk_leaf,
  input  logic [LEAF_WALKS-1:0][LEVEL_BITS-1:0]   walk_progress,
  output logic [LEAF_WALKS-1:0][8:1]              blocking
);

  // ------------------------------------------------------------------------
  // Per walk: shared ancestors not yet brought in
  // ------------------------------------------------------------------------
  // Leaves share their level-k ancestor when their indices agree in bits 27
  // down to 3k, so the equal 3-bit groups from the top give the deepest
  // shared level (group 8 is bits 27:24).
  for (genvar w = 0; w < LEAF_WALKS; w++) begin : g_walk
    logic [PAGE_BITS-1:3] difference;
    logic [8:1]           group_equal;
    logic [8:1]           shared;

    assign difference = leaf ^ walk_leaf[w];

    for (genvar k = 1; k <= 7; k++) begin : g_group
      assign group_equal[k] = (difference[3*k +: 3] == 3'b000);
    end
    assign group_equal[8] = (difference[27:24] == 4'b0000);

    assign shared[8] = group_equal[8];
    for (genvar k = 7; k >= 1; k--) begin : g_shared
      assign shared[k] = shared[k+1] && group_equal[k];
    end

    for (genvar k = 1; k <= 8; k++) begin : g_block
      assign blocking[w][k] = walk_active[w] && shared[k] && (walk_progress[w] >= LEVEL_BITS'(k));
    end
  end

endmodule
