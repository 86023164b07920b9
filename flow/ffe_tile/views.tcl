# ============================================================================
# views.tcl : abstract and one-corner Liberty of the routed tile
# ============================================================================

# ---------------------------------------------------------------- inputs
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# The SDC leaves out its port drivers when timing_view is set, because
# write_timing_model would count a driver's delay into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The top applies its own derates and uncertainty to the view's arcs.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# ---------------------------------------------------------------- insertion delay
set corner_name [file rootname [file tail $::env(VIEW_LIB_OUT)]]
set latency [mean_clock_arrival clk_core]
set report [open $::env(VIEW_REPORT) a]
puts $report [format "%-20s %8.1f ps" $corner_name $latency]
close $report

write_timing_model -library_name $corner_name -cell_name [$block getName] $::env(VIEW_LIB_OUT)

# ---------------------------------------------------------------- abstract
# Every routing layer of the tile is obstructed over the core, so that the
# top routes over it from M6 only. Signal pins sit on the die edge outside
# the core, where the top still reaches them from the side.
if {[info exists ::env(VIEW_LEF_OUT)]} {
  set core [$block getCoreArea]
  foreach layer_name $::env(VIEW_OBSTRUCT) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef $::env(VIEW_LEF_OUT)
}
