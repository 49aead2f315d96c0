// ============================================================================
// mtu_ancestor_match.sv
// Deepest ancestor that a new leaf shares with a walk
// ============================================================================

module mtu_ancestor_match
  import mtu_pkg::*;
  import mtu_tree_pkg::*;
(
  input  logic [PAGE_BITS-1:3]                    leaf,
  input  logic [LEAF_WALKS-1:0]                   walk_active,
  input  logic [LEAF_WALKS-1:0][PAGE_BITS-1:3]    walk_leaf,
  input  logic [LEAF_WALKS-1:0][LEVEL_BITS-1:0]   walk_progress,
  output logic                                    follow,
  output logic [3:0]                              follow_walk,
  output logic [LEVEL_BITS-1:0]                   follow_level
);

  // ------------------------------------------------------------------------
  // Per walk: shared ancestors not yet brought in
  // ------------------------------------------------------------------------
  // Leaves share their level-k ancestor when their indices agree in bits 27
  // down to 3k, so the equal 3-bit groups from the top give the deepest
  // shared level (group 8 is bits 27:24).
  logic [LEAF_WALKS-1:0][8:1] blocking;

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

  // ------------------------------------------------------------------------
  // Deepest blocked level and the first walk blocking it
  // ------------------------------------------------------------------------
  logic [8:1] level_blocked;

  always_comb begin
    level_blocked = '0;
    for (int k = 1; k <= 8; k++) begin
      for (int w = 0; w < LEAF_WALKS; w++) begin
        level_blocked[k] = level_blocked[k] || blocking[w][k];
      end
    end
  end

  logic [8:1] first_level;

  assign first_level  = level_blocked & (~level_blocked + 1'b1);
  assign follow       = |level_blocked;

  always_comb begin
    follow_level = '0;
    for (int k = 1; k <= 8; k++) begin
      if (first_level[k]) begin
        follow_level = LEVEL_BITS'(k);
      end
    end
  end

  always_comb begin
    follow_walk = '0;
    for (int w = LEAF_WALKS - 1; w >= 0; w--) begin
      if (|(blocking[w] & first_level)) begin
        follow_walk = 4'(w);
      end
    end
  end

endmodule
