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
# slack. A missing input, a failed link, an unreadable SPEF or SDC, or a
# check without a constrained path ends the run with EXCERPT FAIL.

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
if {[catch {read_spef $::env(EXCERPT_SPEF)} message]} {
  excerpt_fail "SPEF: $message"
}

# The constraints read the built tree, as in sign-off.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(EXCERPT_SDC)} message]} {
  excerpt_fail "SDC: $message"
}
set_propagated_clock [all_clocks]

set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold_wns  [expr {1e12 * [sta::worst_slack_cmd min]}]

# ---------------------------------------------------------------- paths
# The table is written here because report_checks -format summary prints the
# endpoint's cell beside the startpoint too. A port shows as input or output.
proc excerpt_cell {pin} {
  if {[$pin is_top_level_port]} {
    return [get_property $pin direction]
  }
  set instance [$pin instance]
  set cell [$instance liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    return [get_property $instance ref_name]
  }
  return [$cell name]
}

proc excerpt_rows {check} {
  set rows {}
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 10 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    lappend rows [list [get_full_name $start] [excerpt_cell $start] [get_full_name $end] \
                    [excerpt_cell $end] [format %.1f [expr {1e12 * [$path_end slack]}]]]
  }
  if {![llength $rows]} { excerpt_fail "no constrained $check path" }
  return $rows
}

set tables [list setup [excerpt_rows max] hold [excerpt_rows min]]

# ---------------------------------------------------------------- report
set heading {Startpoint {Start cell} Endpoint {End cell} Slack}
set widths [lmap title $heading {string length $title}]
foreach {check rows} $tables {
  foreach row $rows {
    set widths [lmap width $widths field $row {expr {max($width, [string length $field])}}]
  }
}
lassign $widths start_width start_cell_width end_width end_cell_width slack_width
set line "%-${start_width}s  %-${start_cell_width}s  %-${end_width}s  %-${end_cell_width}s  %${slack_width}s"

set report [open $::env(EXCERPT_OUT) w]
puts $report "$::env(EXCERPT_LABEL): setup WNS [format %.1f $setup_wns] ps, hold WNS [format %.1f $hold_wns] ps"
puts $report "(flow/scripts/path_excerpts.tcl, OpenSTA, ten worst endpoints of each check, times in ps)"
foreach {check rows} $tables {
  puts $report ""
  puts $report [string totitle $check]
  puts $report [format $line {*}$heading]
  puts $report [string repeat - [string length [format $line {*}$heading]]]
  foreach row $rows {
    puts $report [format $line {*}$row]
  }
}
close $report

puts "path excerpts: $::env(EXCERPT_LABEL) setup [format %.1f $setup_wns] hold [format %.1f $hold_wns]"
puts "EXCERPT DONE"
