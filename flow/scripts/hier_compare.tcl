# ============================================================================
# hier_compare.tcl : tile-view slack against flat slack, path by path
# ============================================================================
# Reads the list that view_paths.tcl wrote for the same corner and mode.

proc flat_fail {message} {
  puts "hier compare: $message"
  puts "COMPARE FAIL"
  exit 1
}

foreach name {VIEW_PATHS COMPARE_REPORT} {
  if {![info exists ::env($name)]} { flat_fail "$name is not set" }
}
if {![file exists $::env(VIEW_PATHS)]} { flat_fail "$::env(VIEW_PATHS) is missing" }
set limit 10.0
if {[info exists ::env(COMPARE_LIMIT_PS)]} { set limit $::env(COMPARE_LIMIT_PS) }

source [file join [file dirname [info script]] flat_load.tcl]

# ============================================================================
# Flat slack of each listed path
# ============================================================================

# A name without a hierarchy separator is a port
proc ffe_pin_or_port {name} {
  if {[string first / $name] < 0} { return [get_ports -quiet $name] }
  return [get_pins -quiet $name]
}

proc ffe_flat_slack {check from through to} {
  set objects [list -through [ffe_pin_or_port $through]]
  if {$from ne "-"} {
    lassign $from kind name
    if {$kind eq "port"} {
      lappend objects -from [get_ports -quiet $name]
    } else {
      lappend objects -from [get_cells -quiet $name]
    }
  }
  if {$to ne "-"} {
    lappend objects -to [ffe_pin_or_port $to]
  }
  foreach {option object} $objects {
    if {![llength $object]} { return "" }
  }
  set ends [find_timing_paths -path_delay $check {*}$objects]
  if {![llength $ends]} { return "" }
  return [[lindex $ends 0] slack]
}

# ============================================================================
# Port reference
# ============================================================================

# The SDC counts port budgets from the register nearest the mean clock
# arrival. On the views that mean is over the top's own registers, as in
# sign-off, while flat timing also counts the tiles' registers, and so picks
# another register: every port path then differed by the same 28.6 ps. The
# flat side counts port paths from the view's register instead. Only
# clk_core's ports meet the tile pins.
set channel [open $::env(VIEW_PATHS).reference]
set view_reference [get_pins -quiet [string trim [read $channel]]]
close $channel
if {[llength $view_reference] != 1} { flat_fail "the view's port reference is not one pin" }
set flat_reference ""
foreach key [array names ::clock_arrival::chosen clk_core,*] {
  set flat_reference $::clock_arrival::chosen($key)
}
if {$flat_reference eq ""} { flat_fail "the SDC chose no port reference for clk_core" }

# Mean of the early and late rising arrival (ps), as the SDC's helper takes it
proc ffe_clock_arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    flat_fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2}]
}
set reference_shift [expr {[ffe_clock_arrival $flat_reference] - [ffe_clock_arrival $view_reference]}]

# A later reference delays an input's data and an output's required time.
proc ffe_aligned {check from to slack} {
  set shift [expr {1e-12 * $::reference_shift}]
  set sign 0
  if {[lindex $from 0] eq "port"} { set sign 1 }
  if {$to ne "-" && [string first / $to] < 0} { set sign -1 }
  if {$check eq "min"} { set sign [expr {-$sign}] }
  return [expr {$slack + $sign * $shift}]
}

set channel [open $::env(VIEW_PATHS)]
set rows [split [string trim [read $channel]] \n]
close $channel
if {![llength $rows]} { flat_fail "$::env(VIEW_PATHS) lists no path" }

set report [open $::env(COMPARE_REPORT) w]
puts $report [format "port reference: view %s, flat %s, flat later by %.1f ps" \
                [get_full_name $view_reference] [get_full_name $flat_reference] $reference_shift]
puts $report [format "%-5s %-4s %9s %9s %7s  %s" check side "view" "flat" "diff" "path"]
set worst(max) 0.0
set worst(min) 0.0
set missing 0
foreach row $rows {
  lassign $row check side from through to view_slack
  set flat_slack [ffe_flat_slack $check $from $through $to]
  if {$flat_slack eq ""} {
    puts $report "$check $side no flat path: $row"
    incr missing
    continue
  }
  set flat_slack [ffe_aligned $check $from $to $flat_slack]
  set view_ps [expr {1e12 * $view_slack}]
  set flat_ps [expr {1e12 * $flat_slack}]
  set difference [expr {$view_ps - $flat_ps}]
  if {abs($difference) > abs($worst($check))} { set worst($check) $difference }
  puts $report [format "%-5s %-4s %9.1f %9.1f %7.1f  %s %s %s" \
                  $check $side $view_ps $flat_ps $difference $from $through $to]
}
close $report

# ---------------------------------------------------------------- verdict
set mode func
if {[info exists ::env(FLAT_MODE)]} { set mode $::env(FLAT_MODE) }
puts [format "hier compare %-5s port reference of flat timing later by %.1f ps" $corner $reference_shift]
foreach check {max min} name {setup hold} {
  puts [format "hier compare %-5s %-5s %-5s largest difference %7.1f ps (view less flat)" \
          $mode $corner $name $worst($check)]
}
if {$missing} { flat_fail "$missing listed paths have no flat path, see $::env(COMPARE_REPORT)" }
if {abs($worst(max)) > $limit || abs($worst(min)) > $limit} {
  flat_fail "a difference is over $limit ps, see $::env(COMPARE_REPORT)"
}
puts "COMPARE PASS"
