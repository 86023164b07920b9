# ============================================================================
# cts.tcl : port budgets and timing repair once the tree is built
# ============================================================================

# With the tree built, the SDC counts port delays from the registers' mean
# clock arrival. ORFS has dropped SDC_FILE by this stage, hence TILE_SDC.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------- tree report
utl::redirectFileBegin $::env(REPORTS_DIR)/4_clock_tree.rpt
foreach corner {slow fast} {
  puts [format "%-24s %8.1f ps" "mean arrival ($corner)" [mean_clock_arrival clk_core $corner]]
}
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
utl::redirectFileEnd

# ---------------------------------------------------------------- repair
repair_timing_helper
detailed_placement
check_placement -verbose

# New clock and repair buffers join the supply nets.
global_connect
