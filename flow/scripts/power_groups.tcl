# ============================================================================
# power_groups.tcl : the top's power at one corner by OpenSTA's groups
# ============================================================================
# POWER_ODB, POWER_SPEF, POWER_SDC, POWER_LIBS (Liberty of the corner, the
# tile's view and the SRAM's), POWER_OUT. The activity is OpenSTA's default
# (inputs toggling at 0.1 of the clock, propagated), the same for every
# database measured, so that the groups compare from one run to another;
# sign-off's power_mw comes from the bench's workload instead.

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}
foreach name {POWER_ODB POWER_SPEF POWER_SDC POWER_LIBS POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach path [list $::env(POWER_ODB) $::env(POWER_SPEF) $::env(POWER_SDC) {*}$::env(POWER_LIBS)] {
  if {![file readable $path]} { fail "$path is missing" }
}
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(POWER_ODB)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_power -digits 6
set text [sta::redirect_string_end]
set figures {}
foreach line [split $text "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} \
         $line -> group internal switching leakage total]} {
    dict set figures $group [list $internal $switching $leakage $total]
  }
}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $figures $group]} { fail "report_power gave no $group row:\n$text" }
}
set out [open $::env(POWER_OUT) w]
puts $out [format "%-14s %12s %12s %12s %12s" group "internal mW" "switching mW" "leakage mW" "total mW"]
foreach group {Sequential Combinational Clock Macro Total} {
  lassign [dict get $figures $group] internal switching leakage total
  puts $out [format "%-14s %12.4f %12.4f %12.4f %12.4f" $group [expr {1e3 * $internal}] \
               [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}
close $out
puts "power_groups: [file tail $::env(POWER_OUT)] written"
