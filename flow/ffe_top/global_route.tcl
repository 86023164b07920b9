# =============================================================================
# global_route.tcl : ffe_top routing layers of the clock nets
# =============================================================================

# The tree and its repair estimate clock wires with M5's RC (clock_tree.tcl).
# The clock nets are routed on M5 to M7, so that the routed tree keeps the
# arrivals that the tree was balanced with, and crosses the tiles above
# their obstructions.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
