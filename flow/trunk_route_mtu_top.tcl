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

# Drivers of nets over the slew limit after the new routes are sized up and
# their nets routed again, in up to this many rounds
set trunk_slew_rounds 2
