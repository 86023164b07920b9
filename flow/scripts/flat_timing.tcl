# ============================================================================
# flat_timing.tcl : flat timing of ffe_top and its tiles in sta
# ============================================================================
# Run once for each mode and corner: sta -no_init -exit flow/scripts/flat_timing.tcl

proc flat_fail {message} {
  puts "flat timing: $message"
  puts "FLAT FAIL"
  exit 1
}

source [file join [file dirname [info script]] flat_load.tcl]

# ============================================================================
# Results
# ============================================================================

set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_tns  [expr {1e12 * [sta::total_negative_slack_cmd min]}]

set mode func
if {[info exists ::env(FLAT_MODE)]} { set mode $::env(FLAT_MODE) }

set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing of ffe_top with [llength $tiles] tiles, mode $mode, corner $corner"
puts $report [format "%-16s %10s %12s" check "WNS (ps)" "TNS (ps)"]
puts $report [format "%-16s %10.1f %12.1f" setup $setup_wns $setup_tns]
puts $report [format "%-16s %10.1f %12.1f" hold $hold_wns $hold_tns]
close $report

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full -digits 1 >> $::env(FLAT_REPORT)

# ---------------------------------------------------------------- verdict
# Setup is judged at the slow corner, hold at both.
puts [format "flat timing %-5s %-5s setup WNS %8.1f ps  TNS %10.1f ps" $mode $corner $setup_wns $setup_tns]
puts [format "flat timing %-5s %-5s hold  WNS %8.1f ps  TNS %10.1f ps" $mode $corner $hold_wns $hold_tns]

set misses {}
if {$corner eq "slow" && $setup_wns < 0} { lappend misses "setup" }
if {$hold_wns < 0} { lappend misses "hold" }
if {[llength $misses]} {
  puts "flat timing: [join $misses { and }] missed in $mode at the $corner corner, see $::env(FLAT_REPORT)"
  puts "FLAT FAIL"
  exit 1
}
puts "FLAT PASS"
