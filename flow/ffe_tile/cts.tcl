# ============================================================================
# cts.tcl : port budgets and timing repair once the tree is built
# ============================================================================

# With the tree built, the SDC counts port delays from the registers' mean
# clock arrival. ORFS has dropped SDC_FILE by this stage, hence TILE_SDC.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# New clock and repair buffers join the supply nets.
global_connect
