# ============================================================================
# report_placed_timing.tcl : slack and worst path shapes after placement
# ============================================================================

set report [open $::env(REPORTS_DIR)/placed_timing.rpt w]

# ---------------------------------------------------------------- totals
# Setup at the slow corner, hold at the fast one
set setup_wns [sta::worst_slack -max -scene slow]
set setup_tns [sta::total_negative_slack -max -scene slow]
set hold_wns [sta::worst_slack -min -scene fast]
set hold_tns [sta::total_negative_slack -min -scene fast]
set cells [llength [[ord::get_db_block] getInsts]]

foreach line [list \
    [format "%-28s %10.1f ps" "setup WNS (slow)" $setup_wns] \
    [format "%-28s %10.1f ps" "setup TNS (slow)" $setup_tns] \
    [format "%-28s %10.1f ps" "hold WNS (fast)" $hold_wns] \
    [format "%-28s %10.1f ps" "hold TNS (fast)" $hold_tns] \
    [format "%-28s %10d" "instances" $cells]] {
  puts $line
  puts $report $line
}

# ---------------------------------------------------------------- worst paths
# One path for each of the ten worst endpoints. Levels count the cells after
# the launching register or port.
puts $report ""
puts $report [format "%8s %6s  %-40s %-40s %s" slack levels startpoint endpoint cells]

set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -sort_by_slack]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]

  set masters {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {![$inst is_leaf]} continue
    lappend masters [[$inst liberty_cell] name]
  }
  set levels [expr {[string match */* $start] ? [llength $masters] - 1 : [llength $masters]}]

  set line [format "%8.1f %6d  %-40s %-40s %s" $slack $levels $start $end [join $masters " "]]
  puts $line
  puts $report $line
}

close $report
