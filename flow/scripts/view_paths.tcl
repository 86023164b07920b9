# ============================================================================
# view_paths.tcl : worst tile-boundary paths of ffe_top on tile views
# ============================================================================

package require json

proc view_fail {message} {
  puts "view paths: $message"
  puts "VIEW FAIL"
  exit 1
}

foreach name {VIEW_CORNER VIEW_LIBS VIEW_TOP_NETLIST VIEW_TOP_SPEF VIEW_SDC VIEW_PATHS} {
  if {![info exists ::env($name)]} { view_fail "$name is not set" }
}
foreach file [list {*}$::env(VIEW_LIBS) $::env(VIEW_TOP_NETLIST) $::env(VIEW_TOP_SPEF) $::env(VIEW_SDC)] {
  if {![file exists $file]} { view_fail "$file is missing" }
}
set count 100
if {[info exists ::env(VIEW_COUNT)]} { set count $::env(VIEW_COUNT) }

# ============================================================================
# Design
# ============================================================================

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_TOP_NETLIST)
link_design ffe_top

set tiles [get_cells -quiet -filter "ref_name == ffe_tile" *]
if {![llength $tiles]} { view_fail "no ffe_tile copies in the top netlist" }
foreach tile $tiles {
  if {[get_property $tile is_hierarchical]} {
    view_fail "[get_full_name $tile] linked to a netlist, not to the tile's view"
  }
}

read_spef $::env(VIEW_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The register that the port budgets count from, for the flat side
set reference [open $::env(VIEW_PATHS).reference w]
foreach key [array names ::clock_arrival::chosen clk_core,*] {
  puts $reference [sta::get_full_name $::clock_arrival::chosen($key)]
}
close $reference

# ============================================================================
# Paths
# ============================================================================

# The worst path to each tile input and through each tile output, for setup
# and for hold, as report_checks gives them in JSON.
set tile_inputs  [get_pins -filter "direction == input && name != clk_core" u_tile*/*]
set tile_outputs [get_pins -filter "direction == output" u_tile*/*]

proc ffe_checks {args} {
  set file $::env(VIEW_PATHS).json
  report_checks {*}$args -format json > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [dict get [json::json2dict $text] checks]
}

# Startpoint as a name that -from takes: the port, or the launching cell
proc ffe_from {pin_name} {
  if {[string first / $pin_name] < 0} { return "port $pin_name" }
  return "cell [file dirname $pin_name]"
}

set output_names {}
foreach pin $tile_outputs {
  dict set output_names [get_full_name $pin] 1
}

# Each row: check, side, startpoint, tile pin, endpoint, slack (s). A path
# into a tile ends at the tile pin here and at a flop inside the tile in
# flat timing, so its endpoint is left open.
set rows {}
foreach check {max min} {
  foreach path [ffe_checks -path_delay $check -to $tile_inputs -group_path_count $count \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend rows [list $check in [ffe_from [dict get $path startpoint]] \
                    [dict get $path endpoint] - [dict get $path slack]]
  }
  foreach path [ffe_checks -path_delay $check -through $tile_outputs -group_path_count $count \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set through ""
    foreach step [dict get $path source_path] {
      set pin [dict get $step pin]
      if {[dict exists $output_names $pin]} {
        set through $pin
      }
    }
    if {$through eq ""} { view_fail "no tile output on the path to [dict get $path endpoint]" }
    lappend rows [list $check out - $through [dict get $path endpoint] [dict get $path slack]]
  }
}

# The worst paths of each check, whichever side of the tile edge they start
set output [open $::env(VIEW_PATHS) w]
foreach check {max min} {
  set ordered [lsort -real -index 5 [lsearch -all -inline -index 0 $rows $check]]
  foreach row [lrange $ordered 0 [expr {$count - 1}]] {
    puts $output $row
  }
}
close $output
puts "view paths: [llength $rows] paths, worst $count of each check in $::env(VIEW_PATHS)"
puts "VIEW PASS"
