# ============================================================================
# trunk_route_mtu_top.tcl
# Trunk route settings of the top
# ============================================================================

# The strip's gated root nets step again next to each obstruction while they
# keep the tree's double spacing (7, 14, 15, 5 and 14 steps in five rounds),
# so a net that steps is routed again with the default spacing
set trunk_route_drop_rule 1

# Rounds of keep-outs and routes. On the top of the bank's release 1.2
# outline three rounds found 36, 32 and 7 steps and left 8 (record
# bank_outline).
set trunk_route_rounds 5

# Parasitics from the open extractor, as in the top's ECO
set trunk_open_extraction 1

# Drivers of nets over the slew limit after the new routes are sized up and
# their nets routed again, in up to this many rounds
set trunk_slew_rounds 2

# A driver with no stronger size gets this buffer beside it: on the top of
# the bank's release 1.2 outline an AO32x2 drove 166 um of wire round a
# keep-out, 376 ps of slew at sign-off's slow corner (record bank_outline)
set trunk_slew_buffer BUFx8_ASAP7_75t_L
