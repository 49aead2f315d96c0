# ============================================================================
# trunk_route_mtu_top.tcl
# Trunk route settings of the top
# ============================================================================

# The strip's gated root nets step again next to each obstruction while they
# keep the tree's double spacing (7, 14, 15, 5 and 14 steps in five rounds),
# so a net that steps is routed again with the default spacing
set trunk_route_drop_rule 1

# Parasitics from the open extractor, as in the top's ECO
set trunk_open_extraction 1
