# ============================================================================
# write_handoff.tcl : abstract or one-corner Liberty of a routed level
# ============================================================================

# ---------------------------------------------------------------- abstract
# Every routing and cut layer that the level uses is obstructed over the
# whole block, and only the pins are left open. Other layers' obstructions
# are left out, as in the tile's abstract (abstract_layers.tcl).
if {[info exists ::env(HANDOFF_LEF_OUT)]} {
  source [file join [file dirname [file normalize [info script]]] abstract_layers.tcl]
  read_db $::env(HANDOFF_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF_OUT)
  abstract_keep_routing_layers $::env(HANDOFF_LEF_OUT) write_handoff.tcl
  exit
}

source [file join [file dirname [file normalize [info script]]] liberty_arcs.tcl]

# ---------------------------------------------------------------- inputs
# Kit, macro and SRAM Liberty of one corner, database and extraction
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set block [ord::get_db_block]

# ---------------------------------------------------------------- timing view
# The parasitics are read before the SDC, so that its port budgets take the
# reference register from the extracted clock tree. timing_view asks the SDC
# to leave out its port drivers, which write_timing_model would count into
# every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The level above applies its own derates and uncertainty to the arcs.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# The output arcs are tables over the load of the level above, so the SDC's
# load stays out of them.
set_load 0 [all_outputs]

# Each output gets a second arc from the early analysis (liberty_arcs.tcl).
set early_shift [liberty_early_shifts]

set library_name [file rootname [file tail $::env(HANDOFF_LIB_OUT)]]
write_timing_model -library_name $library_name -cell_name [$block getName] $::env(HANDOFF_LIB_OUT)

set channel [open $::env(HANDOFF_LIB_OUT)]
set liberty [read $channel]
close $channel
set liberty [liberty_early_arcs $liberty $early_shift]
set channel [open $::env(HANDOFF_LIB_OUT) w]
puts -nonewline $channel $liberty
close $channel
puts "write_handoff: [dict size $early_shift] outputs with a late and an early arc"
