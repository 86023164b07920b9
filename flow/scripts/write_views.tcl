# ============================================================================
# write_views.tcl : abstract LEF and one-corner Liberty of a placed block
# ============================================================================

# ---------------------------------------------------------------- inputs
# Liberty files of one corner, database and the layer RC script
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
source $::env(VIEW_RC)
set block [ord::get_db_block]
set name [$block getName]

# ---------------------------------------------------------------- timing view
# The SDC leaves out its port drivers when timing_view is set, because
# write_timing_model would count a driver's delay into every arc.
set ::timing_view 1
read_sdc $::env(VIEW_SDC)
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# The level above applies its own derates and uncertainty to the view's arcs,
# so neither is counted into them here.
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB_OUT)]] -cell_name $name $::env(VIEW_LIB_OUT)

# ---------------------------------------------------------------- abstract
# Before routing only the rails and straps show, so every routing layer of
# the block gets an obstruction over the core. Signal pins lie on the die
# edge outside the core, where the level above can still reach them from the
# side. Bloated layers would cover those pins too.
# VIEW_OBSTRUCT lists the block's routing layers, and only one of the
# sessions writes the abstract.
if {[info exists ::env(VIEW_LEF_OUT)]} {
  set core [$block getCoreArea]
  foreach layer_name $::env(VIEW_OBSTRUCT) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef $::env(VIEW_LEF_OUT)
}
