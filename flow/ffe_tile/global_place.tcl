# ============================================================================
# global_place.tcl : chains and timing report after global placement
# ============================================================================

source flow/scripts/scan_stitch.tcl

# Buffers from timing-driven placement and the chain ports join the supply
# nets here, because ORFS connects new cells only in its final report.
global_connect

# The chain links are new nets, so the estimate is made again.
estimate_parasitics -placement

source flow/scripts/report_placed_timing.tcl
