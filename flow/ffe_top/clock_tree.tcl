# =============================================================================
# clock_tree.tcl : ffe_top clock wires, mux and SRAM clocks before the tree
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
# SRAM clock pins
# =============================================================================

# The tree builder puts macros on a tree of their own, balanced against the
# tiles' insertion delay rather than against the SRAMs' staging flops. The
# SRAM clock pins are taken off clk_core here and hung on the register tree
# once it is built. The flops that clk_core reaches without a
# clock gate are kept, since only their branches may carry an SRAM clock.
set clock_net [[$block findBTerm clk_core] getNet]
set ::ffe_free_flops {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend ::ffe_free_flops $inst
  }
}

set ::ffe_sram_clocks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  lappend ::ffe_sram_clocks $iterm
  $iterm disconnect
}
puts "clock_tree: [llength $::ffe_sram_clocks] SRAM clock pins held back,\
  [llength $::ffe_free_flops] ungated flops on clk_core"
