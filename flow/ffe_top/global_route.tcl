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

# Hold repair at global route keeps 10 ps in hand. With 20 ps, set when the
# routed tree of run 3 spread to 65.8 ps at SS against 28.9 ps after the
# tree, this step added 1,739 hold buffers to release 1.0. The heads are now
# balanced again on global routes before this step and on the extraction
# after detailed routing (route_balance.tcl, clock_eco.tcl), and with 10 ps
# the step added 213 (run record Top clock through routing). The tree step
# keeps the flow's margin.
set ::env(HOLD_SLACK_MARGIN) 10

# Slew repair at global route keeps a quarter of the limits in hand. Run 3's
# repair there cleared all 824 slew misses that it saw, but its routed nets
# missed the limits at 265 pins at SS, by up to twice the limit at the far
# ends of nets that run along the channels on M2 and M3
# (u_tile5/tbl_data[111]: 216 ps against the tile view's 100 ps, 5.9 kohm of
# wire; runs/top_closure.rst). With half the limits in hand, the repair had
# buffered 2,153 nets in 45 minutes and was not half done. The timing ECO
# mends what is left. Keeping the long nets off M2 and M3 in the channels
# overflowed M6 over the tiles (139 gcells after 15 rounds), and
# resistance-aware layer assignment stopped repair_design with GRT-0183.
set ::env(SLEW_MARGIN) 25

# The kit's delay cells (HB1xp67 to HB4xp67) fall under the platform's *xp*
# pattern with every other weak cell. Hold repair may use them, because one
# HB4xp67 does the work of four BUFx2 (1,718 hold buffers after the tree
# without them, 729 with them), so the flow's pattern is replaced by the
# names that it matches, less those.
if {[info exists ::env(DONT_USE_CELLS)]} {
  set dont_use {}
  foreach pattern $::env(DONT_USE_CELLS) {
    if {$pattern ne "*xp*_ASAP7*"} {
      lappend dont_use $pattern
      continue
    }
    foreach cell [get_lib_cells $pattern] {
      if {![string match HB* [get_name $cell]]} { lappend dont_use [get_name $cell] }
    }
  }
  set ::env(DONT_USE_CELLS) [lsort -unique $dont_use]
}
