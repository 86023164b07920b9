# =============================================================================
# synth.tcl : ffe_top cell count by unit after synthesis
# =============================================================================

set cells  {}
set flops  {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set unit   [lindex [split [$inst getName] /] 0]
  if {[llength [split [$inst getName] /]] == 1} {
    set unit ffe_top
  }
  if {[$master isBlock]} {
    dict lappend macros [$master getName] [$inst getName]
    continue
  }
  dict incr cells $unit
  if {[$master isSequential]} {
    dict incr flops $unit
  }
}

set report [open $::env(REPORTS_DIR)/synth_units.rpt w]
puts $report [format "%-24s %8s %8s" unit cells flops]
set total_cells 0
set total_flops 0
foreach unit [lsort [dict keys $cells]] {
  set count [dict get $cells $unit]
  set flop_count [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  puts $report [format "%-24s %8d %8d" $unit $count $flop_count]
  incr total_cells $count
  incr total_flops $flop_count
}
puts $report [format "%-24s %8d %8d" total $total_cells $total_flops]
dict for {master names} $macros {
  puts $report [format "%-24s %8d macros" $master [llength $names]]
}
close $report

puts "ffe_top own cells after synthesis: $total_cells ($total_flops flops)"
