# =============================================================================
# final.tcl : ffe_top slack by corner and clock report after routing
# =============================================================================

# The stock report reads the SPEF once for both corners, which left fast
# hold a few ps off sign-off's. Each corner reads it again here.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_slack.rpt w]
puts $report [format "%-6s %-6s %10s %12s" corner check "WNS (ps)" "TNS (ps)"]
foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side -scene $corner]
    set total [sta::total_negative_slack -$side -scene $corner]
    puts $report [format "%-6s %-6s %10.1f %12.1f" $corner $check $worst $total]
  }
}
close $report

# The clock report measures arrivals with the helpers of the sign-off SDC
# library.
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] clock_report.tcl]
ffe_clock_report $::env(REPORTS_DIR)/6_clock_tree.rpt

set channel [open $::env(REPORTS_DIR)/6_slack.rpt]
puts [read $channel]
close $channel
