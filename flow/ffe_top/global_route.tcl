# =============================================================================
# global_route.tcl : ffe_top routing layers of the clock nets
# =============================================================================

# The tree and its repair estimate clock wires with M5's RC (clock_tree.tcl).
# The clock nets are routed on M5 to M7, so that the routed tree keeps the
# arrivals that the tree was balanced with, and crosses the tiles above
# their obstructions.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7

# M6 is the only horizontal routing layer over the tiles, whose abstracts
# obstruct M1 to M5, so every net that crosses a tile from west to east runs
# there. The platform keeps a quarter of every layer free for pin access,
# and with it global routing of commit 186a540 ended with 281 overflow on M6,
# all at the tiles' west and east edges (gcells of capacity 3 beside tiles 4
# and 5). M6 and M7 carry no cell pins, so they keep a tenth.
set_global_routing_layer_adjustment M6-M7 0.10
