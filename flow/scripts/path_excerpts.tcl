# ============================================================================
# path_excerpts.tcl : the ten worst setup and hold paths of one level
# ============================================================================
# Run once for each level, mode and corner:
#   sta -no_init -exit flow/scripts/path_excerpts.tcl
# EXCERPT_DESIGN   ffe_tile or ffe_top
# EXCERPT_NETLIST  final netlist of that level
# EXCERPT_SPEF     its parasitics
# EXCERPT_LIBS     kit Liberty of one corner, and the macros' views
# EXCERPT_SDC      the mode's constraints
# EXCERPT_LABEL    level, mode and corner, for the report's heading
# EXCERPT_OUT      report file
# The report is an excerpt for the records, not a check: sign-off judges the
# slack. A missing input or a failed link ends the run with EXCERPT FAIL.

proc excerpt_fail {message} {
  puts "path excerpts: $message"
  puts "EXCERPT FAIL"
  exit 1
}

foreach name {EXCERPT_DESIGN EXCERPT_NETLIST EXCERPT_SPEF EXCERPT_LIBS EXCERPT_SDC EXCERPT_LABEL EXCERPT_OUT} {
  if {![info exists ::env($name)]} { excerpt_fail "$name is not set" }
}
foreach file [list {*}$::env(EXCERPT_LIBS) $::env(EXCERPT_NETLIST) $::env(EXCERPT_SPEF) $::env(EXCERPT_SDC)] {
  if {![file exists $file]} { excerpt_fail "$file is missing" }
}

foreach library $::env(EXCERPT_LIBS) {
  read_liberty $library
}
read_verilog $::env(EXCERPT_NETLIST)
if {[catch {link_design $::env(EXCERPT_DESIGN)} message]} {
  excerpt_fail "link: $message"
}
read_spef $::env(EXCERPT_SPEF)

# The constraints read the built tree, as in sign-off.
set ::clock_tree_built 1
read_sdc $::env(EXCERPT_SDC)
set_propagated_clock [all_clocks]

set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_cmd min]}]

set report [open $::env(EXCERPT_OUT) w]
puts $report "$::env(EXCERPT_LABEL): setup WNS [format %.1f $setup_wns] ps, hold WNS [format %.1f $hold_wns] ps"
puts $report "(flow/scripts/path_excerpts.tcl, OpenSTA, ten worst endpoints of each check, times in ps)"
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format summary -digits 1 >> $::env(EXCERPT_OUT)
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format summary -digits 1 >> $::env(EXCERPT_OUT)
puts "path excerpts: $::env(EXCERPT_LABEL) setup [format %.1f $setup_wns] hold [format %.1f $hold_wns]"
puts "EXCERPT DONE"
