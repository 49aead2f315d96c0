# ============================================================================
# slew_layers.tcl
# Nets over the slew limit held to the upper layers
# ============================================================================

set_net_routing -layers $eco_slew_layers [get_nets $slew_layer_nets]
puts "slew layers: [llength $slew_layer_nets] nets held to $eco_slew_layers"
