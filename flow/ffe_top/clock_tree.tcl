# =============================================================================
# clock_tree.tcl : ffe_top clock wires, test-mode mux and trunk
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

# =============================================================================
# Clock wire model
# =============================================================================

# The platform models clock wires at 51 ohm/um. The tree runs on M5 and
# above, so the tree builder and the estimates that follow take M5's RC.
set_wire_rc -clock -layer M5

# =============================================================================
# Test-mode mux
# =============================================================================

# The mux cells move from the control logic to the south strip beside the
# clk_cfg pin, so that the control clock starts its tree where clk_core
# starts its own. Detailed placement after the tree legalizes them.
set pin_box [[lindex [[$block findBTerm clk_cfg] getBPins] 0] getBBox]
set mux_x   [$pin_box xMin]
set mux_y   [expr {[$core yMin] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

foreach inst [$block getInsts] {
  if {![string match u_clk_rst/u_cfg_mux/* [$inst getName]]} continue
  $inst setLocation $mux_x $mux_y
  $inst setPlacementStatus PLACED
  set mux_x [expr {$mux_x + [[$inst getMaster] getWidth]}]
}

# =============================================================================
# Trunk
# =============================================================================

source [file join [file dirname [info script]] clock_trunk.tcl]
