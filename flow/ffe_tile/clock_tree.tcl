# ============================================================================
# clock_tree.tcl : clock wire model and gate flavour ahead of the tree
# ============================================================================

# The platform models clock wires at 51 ohm/um. The tree runs on M4 and M5,
# so the tree builder and the placement estimates that follow take M5's RC.
set_wire_rc -clock -layer M5

# The table gate sees its clock about 130 ps before the registers' mean, and
# its enable comes from the west pins, so that path has the least setup slack
# in the tile. The RTL names the RVT gate. It is swapped to LVT here, because
# the gates stand on the dont-use list and repair cannot size them.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(ICGx\d+_ASAP7_75t_)R$} $master -> stem]} {
    replace_cell [$inst getName] ${stem}L
  }
}
