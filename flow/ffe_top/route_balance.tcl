# =============================================================================
# route_balance.tcl : ffe_top branch balance on global-route parasitics
# =============================================================================

proc balance_fail {message} {
  puts "route_balance: $message"
  puts "ROUTE BALANCE FAIL"
  exit 1
}

foreach name {BALANCE_ODB BALANCE_SDC BALANCE_LIBS_SLOW BALANCE_LIBS_FAST BALANCE_RC BALANCE_ROUTE_SETUP
              BALANCE_ODB_OUT BALANCE_REPORTS FFE_TILE_VIEWS FFE_SRAM_LEAD_PS FFE_BRANCH_TOLERANCE_PS
              FFE_WEST_STRIP FFE_NORTH_STRIP} {
  if {![info exists ::env($name)]} { balance_fail "$name is not set" }
}

# =============================================================================
# Design at both corners
# =============================================================================

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(BALANCE_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(BALANCE_ODB)
foreach script $::env(BALANCE_RC) {
  source $script
}
source /opt/signoff/sdc.tcl
read_sdc $::env(BALANCE_SDC)
set_propagated_clock [all_clocks]

set here [file dirname [file normalize [info script]]]
source [file join $here clock_report.tcl]
source [file join $here clock_heads.tcl]

# =============================================================================
# Global route
# =============================================================================

# The heads of the trunk were balanced with wires estimated from placement.
# Routed, they spread again: the trunk's legs along the central channel share
# M6 with every net that crosses the tile field, and take detours there. The
# design is routed once here, the heads measured with global-route
# parasitics, and the balance of the tree step repeated against their median
# at SS. The global route step of the flow then starts afresh on the
# balanced tree. It runs in a session of its own, because the repair of that
# step refuses a netlist that was edited under incremental routing (EST-0104).
foreach script $::env(BALANCE_ROUTE_SETUP) {
  source $script
}
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# =============================================================================
# Branch balance
# =============================================================================

# An early head gets a BUFx4, and a late one loses a delay buffer of the
# balance above it. A removed buffer can leave a head just under the target,
# which the next round delays again, so the rounds stop at four.
set ::ffe_balance_count 0
set ::ffe_joined_nets {}
set means  [ffe_head_means]
set target [ffe_median_target $means]
ffe_clock_report $::env(BALANCE_REPORTS)/4_2_clock_before.rpt
for {set round 0} {$round < 4} {incr round} {
  global_route -start_incremental
  lassign [ffe_balance_round $means $target $::env(FFE_BRANCH_TOLERANCE_PS) clock_branch_delay_grt] \
    added removed early late
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set means [ffe_head_means]
  puts [format "route_balance: round %d, %d early and %d late heads, %d delay buffers added, %d removed, target %.1f ps" \
          $round $early $late $added $removed $target]
  if {$added + $removed == 0} break
}

set report [open $::env(BALANCE_REPORTS)/4_2_clock_heads.rpt w]
puts $report [format "%-64s %6s %8s %8s" head sinks "SS ps" "FF ps"]
dict for {head corners} $means {
  puts $report [format "%-64s %6d %8.1f %8.1f" [[$head getInst] getName] [dict get $corners count] \
                  [dict get $corners slow] [dict get $corners fast]]
}
close $report
ffe_clock_report $::env(BALANCE_REPORTS)/4_2_clock_after.rpt

global_connect
write_db $::env(BALANCE_ODB_OUT)
puts "ROUTE BALANCE DONE"
