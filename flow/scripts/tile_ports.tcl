# ============================================================================
# tile_ports.tcl : tile pin arrivals and requirements on ffe_top
# ============================================================================

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# ---------------------------------------------------------------- inputs
foreach name {PORTS_ODB PORTS_SPEF PORTS_SDC PORTS_LIBS PORTS_CORNER PORTS_TILE_INSERTION
              PORTS_REPORT PORTS_TOLERANCE_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(PORTS_CORNER)
if {$corner ni {slow fast}} {
  fail "PORTS_CORNER is $corner, not slow or fast"
}
set tolerance $::env(PORTS_TOLERANCE_PS)
if {![string is double -strict $tolerance] || $tolerance < 0} {
  fail "PORTS_TOLERANCE_PS is $tolerance, not a time in ps"
}
set require_met [expr {[info exists ::env(PORTS_REQUIRE_MET)] && $::env(PORTS_REQUIRE_MET) eq "1"}]

# PORTS_SPEF names a SPEF file, or the word placement or global_route to
# estimate the wires of a top that is not routed yet.
set parasitics $::env(PORTS_SPEF)
set inputs [list $::env(PORTS_ODB) $::env(PORTS_SDC) $::env(PORTS_TILE_INSERTION) {*}$::env(PORTS_LIBS)]
if {$parasitics ni {placement global_route}} {
  lappend inputs $parasitics
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# ---------------------------------------------------------------- design
foreach library $::env(PORTS_LIBS) {
  read_liberty $library
}
read_db $::env(PORTS_ODB)
set block [ord::get_db_block]

# Clock wires take M5's RC, as in the top's clock tree step.
switch $parasitics {
  placement {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated from placement"
  }
  global_route {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {[catch {estimate_parasitics -global_routing} message]} {
      fail "no global routes to estimate from in [file tail $::env(PORTS_ODB)]: $message"
    }
    set wires "estimated from global routing"
  }
  default {
    read_spef $parasitics
    set wires [file tail $parasitics]
  }
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- tile insertion delay
set insertion ""
set table [open $::env(PORTS_TILE_INSERTION)]
foreach line [split [read $table] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*\S+_(slow|fast|typical)\s+(-?[0-9.]+)\s*ps\s*$} $line -> name delay]} {
    fail "$::env(PORTS_TILE_INSERTION): cannot read the line '$line'"
  }
  if {$name eq $corner} {
    set insertion $delay
  }
}
close $table
if {$insertion eq ""} {
  fail "$::env(PORTS_TILE_INSERTION) has no $corner insertion delay"
}

# ---------------------------------------------------------------- pin groups
# Direction and kind of each group. The functional SDC sets the table
# broadcast and the soft return to two cycles for setup, false-paths the
# setup from scan_in and holds scan_en at 0, so those sides carry no path.
set groups {
  smp_data   {input  single}
  smp_valid  {input  single}
  tbl_data   {input  two-cycle}
  tbl_load   {input  single}
  slot_sel   {input  single}
  soft_load  {input  single}
  thr_data   {input  single}
  rst_core_n {input  single}
  scan_in    {input  single}
  scan_en    {input  mode}
  dec_data   {output single}
  dec_valid  {output single}
  soft_data  {output two-cycle}
  soft_dec   {output two-cycle}
  scan_out   {output single}
}
set untimed {scan_in max scan_en {max min}}

set side [expr {$corner eq "slow" ? "max" : "min"}]
set period [expr {1e12 * [[sta::find_clock clk_core] period]}]

# Budgets in ps from the tile's reference. A two-cycle output is required
# at the second edge, so the tile keeps its 339 ps there too.
set budgets {
  input  {max {single 550 two-cycle 1439} min {single 20 two-cycle 20}}
  output {max {single 339 two-cycle 339}  min {single 0  two-cycle 0}}
}
set cycles {max {single 1 two-cycle 2} min {single 0 two-cycle 0}}

proc group_of {name} {
  return [regsub {\[[0-9]+\]$} $name ""]
}

# A late input or an early requirement at an output misses when its figure
# lies above the budget, the other two when it lies below.
proc slack_of {direction side figure budget} {
  if {($direction eq "input") == ($side eq "max")} {
    return [expr {$budget - $figure}]
  }
  return [expr {$figure - $budget}]
}

set tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == ffe_tile" *] { get_full_name $cell }]]
if {![llength $tiles]} {
  fail "[file tail $::env(PORTS_ODB)] holds no ffe_tile"
}

set views [get_lib_cells -quiet */ffe_tile]
if {[llength $views] != 1} {
  fail "PORTS_LIBS holds [llength $views] timing views of ffe_tile, not one"
}

# The tile's view lists its supply pins as plain inputs.
set ports {}
foreach port [get_lib_pins [get_full_name $views]/*] {
  if {[$port is_bus] || [$port is_pwr_gnd]} continue
  set name [get_name $port]
  if {$name in {clk_core VDD VSS}} continue
  set group [group_of $name]
  if {![dict exists $groups $group]} {
    fail "tile pin $name fits no group"
  }
  set direction [sta::liberty_port_direction $port]
  if {$direction ne [lindex [dict get $groups $group] 0]} {
    fail "tile pin $name is an $direction, group $group is not"
  }
  lappend ports $name
}
if {![llength $ports]} {
  fail "the tile's timing view has no data pins"
}

# ---------------------------------------------------------------- clock arrivals
# The reference of a tile is its clock pin's arrival, the mean of early and
# late, plus the view's insertion delay, where the tile's flops are clocked.
sta::worst_slack_cmd max
set reference {}
set clock_pins {}
foreach tile $tiles {
  set pin [get_pins -quiet $tile/clk_core]
  if {![llength $pin]} {
    fail "$tile has no clk_core pin"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk_core]} {
    fail "$tile/clk_core has no clk_core arrival"
  }
  set arrival [expr {1e12 * [lindex [dict values [dict get $found clk_core]] 0]}]
  dict set clock_pins $tile $arrival
  dict set reference $tile [expr {$arrival + $insertion}]
}

lassign [::clock_arrival::measure clk_core] name registers means
if {![dict size $registers]} {
  fail "clk_core reaches no register of the top"
}
set register_mean [expr {1e12 * [lindex [dict values $means] 0]}]

# ---------------------------------------------------------------- figures
# Inputs take the data arrival at the pin. Outputs take the path delay from
# the pin to each capturing register with that register's capture edge,
# clock arrival and setup or hold time, rather than the required time at
# the pin, which would charge the top's uncertainty again on top of the
# tile's own.

# The capture edge is the required time less the clock arrival and the
# check's margin, rounded to whole periods, which drops the uncertainty and
# CRPR that OpenSTA does not report apart.
proc capture_edge {path_end side period} {
  set required [expr {1e12 * [$path_end data_required_time]}]
  set latency  [expr {1e12 * [$path_end target_clk_delay]}]
  set margin   [expr {1e12 * [$path_end margin]}]
  set edge [expr {$side eq "max" ? $required - $latency + $margin : $required - $latency - $margin}]
  return [expr {$period * round($edge / $period)}]
}

set pins {}
foreach tile $tiles {
  foreach name $ports {
    set pin [[get_cells $tile] find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "$tile has no pin $name"
    }
    dict set pins [get_full_name $pin] [list $tile $name $pin]
  }
}

set input_pins {}
dict for {full entry} $pins {
  lassign $entry tile name pin
  if {[lindex [dict get $groups [group_of $name]] 0] eq "input"} {
    lappend input_pins $pin
  }
}
# A search frees the path ends of the one before, so only numbers are kept.
set input_ends {}
foreach path_end [find_timing_paths -to $input_pins -path_delay $side -group_path_count 100000 \
                    -endpoint_path_count 1] {
  dict set input_ends [get_full_name [$path_end pin]] \
    [list [expr {1e12 * [$path_end data_arrival_time]}] [capture_edge $path_end $side $period]]
}

set figures {}
set unexpected {}
dict for {full entry} $pins {
  lassign $entry tile name pin
  set group [group_of $name]
  lassign [dict get $groups $group] direction kind
  set expected [expr {$kind eq "mode" ? "" : $period * [dict get $cycles $side $kind]}]
  set figure ""

  if {$direction eq "input"} {
    if {[dict exists $input_ends $full]} {
      lassign [dict get $input_ends $full] arrival edge
      set figure [expr {$arrival - [dict get $reference $tile]}]
      if {$expected ne "" && abs($edge - $expected) > 1} {
        lappend unexpected "$full is captured at $edge ps, its group at $expected ps"
      }
    }
  } else {
    foreach path_end [find_timing_paths -through $pin -path_delay $side -group_path_count 50 \
                        -endpoint_path_count 1] {
      set start [[$path_end path] start_path]
      if {[get_full_name [$start pin]] ne $full} {
        fail "the path through $full starts at [get_full_name [$start pin]]"
      }
      set edge [capture_edge $path_end $side $period]
      if {$expected ne "" && abs($edge - $expected) > 1} {
        lappend unexpected "$full is captured at $edge ps, its group at $expected ps"
      }
      set latency [expr {1e12 * [$path_end target_clk_delay]}]
      set margin  [expr {1e12 * [$path_end margin]}]
      set crossing [expr {1e12 * ([$path_end data_arrival_time] - [$start arrival])}]
      if {$side eq "max"} {
        set allowed [expr {$edge + $latency - $margin - $crossing}]
      } else {
        set allowed [expr {$edge + $latency + $margin - $crossing}]
      }
      set allowed [expr {$allowed - [dict get $reference $tile]}]
      if {$figure eq "" || ($side eq "max" && $allowed < $figure) || ($side eq "min" && $allowed > $figure)} {
        set figure $allowed
      }
    }
  }

  if {$figure eq "" && !([dict exists $untimed $group] && $side in [dict get $untimed $group])} {
    fail "$full has no $side path at the $corner corner"
  }
  dict lappend figures [list $tile $group] [list $full $figure]
}
if {[llength $unexpected]} {
  fail "the SDC's cycles differ from the groups': [lindex $unexpected 0] ([llength $unexpected] pins)"
}

# ---------------------------------------------------------------- groups
# One row per tile and group, then one per group over all tiles
set rows {}
set summary {}
set missed_pins {}
dict for {key list} $figures {
  lassign $key tile group
  lassign [dict get $groups $group] direction kind
  set budget [expr {$kind eq "mode" ? "" : [dict get $budgets $direction $side $kind]}]
  set worst ""
  set misses 0
  foreach item $list {
    lassign $item full figure
    if {$figure eq ""} continue
    if {$budget eq ""} {
      set slack ""
      set rank [expr {$side eq "max" ? -$figure : $figure}]
    } else {
      set slack [slack_of $direction $side $figure $budget]
      set rank $slack
      if {$slack < 0} {
        incr misses
        lappend missed_pins [list $full $direction $kind $figure $budget $slack]
      }
    }
    if {$worst eq "" || $rank < [lindex $worst 3]} {
      set worst [list $full $figure $slack $rank]
    }
  }
  dict set rows $key [list $direction $kind [llength $list] $budget $worst $misses]

  if {![dict exists $summary $group]} {
    dict set summary $group [list $direction $kind 0 $budget "" 0]
  }
  lassign [dict get $summary $group] - - count - best total
  incr count [llength $list]
  incr total $misses
  if {$worst ne "" && ($best eq "" || [lindex $worst 3] < [lindex $best 3])} {
    set best $worst
  }
  dict set summary $group [list $direction $kind $count $budget $best $total]
}

# ---------------------------------------------------------------- report
set report [open $::env(PORTS_REPORT) w]
set label [expr {$side eq "max" ? "setup: latest input arrival, latest allowed output arrival" \
                                : "hold: earliest input arrival, earliest allowed output arrival"}]
puts $report "design      [$block getName]"
puts $report "database    [file tail $::env(PORTS_ODB)]"
puts $report "parasitics  $wires"
puts $report "corner      $corner"
puts $report "side        $label"
puts $report "tile delay  $insertion ps, added to each tile's clock pin arrival"
puts $report "tolerance   $tolerance ps"
puts $report ""
puts $report "Figures are in ps from the tile's reference, its clock pin's arrival plus the"
puts $report "tile delay. Outputs leave out the top's uncertainty and CRPR. A two-cycle"
puts $report "group is judged against its own budget."
puts $report ""

proc text_of {value} {
  if {$value eq ""} { return "-" }
  return [format %.1f $value]
}

set header [format "%-8s %-10s %-6s %4s %8s %8s %8s %6s  %-24s %s" \
              tile group dir pins figure budget slack misses "worst pin" kind]
puts $report $header
foreach key [lsort -dictionary [dict keys $rows]] {
  lassign $key tile group
  lassign [dict get $rows $key] direction kind count budget worst misses
  lassign $worst full figure slack
  set note [expr {$kind eq "single" ? "" : $kind}]
  if {$worst eq ""} {
    set note [expr {$group eq "scan_en" ? "constant in this mode" : "false path in this mode"}]
  }
  puts $report [format "%-8s %-10s %-6s %4d %8s %8s %8s %6s  %-24s %s" $tile $group $direction $count \
                  [text_of $figure] [text_of $budget] [text_of $slack] [expr {$slack eq "" ? "-" : $misses}] \
                  [expr {$full eq "" ? "-" : $full}] $note]
}

puts $report ""
puts $report [format "%-10s %-6s %4s %8s %8s %8s %6s  %-24s %s" \
                group dir pins figure budget slack misses "worst pin" kind]
set missed_groups {}
foreach group [dict keys $groups] {
  if {![dict exists $summary $group]} continue
  lassign [dict get $summary $group] direction kind count budget worst misses
  lassign $worst full figure slack
  set note [expr {$kind eq "single" ? "" : $kind}]
  if {$worst eq ""} {
    set note [expr {$group eq "scan_en" ? "constant in this mode" : "false path in this mode"}]
  }
  if {$budget ne "" && $misses} {
    lappend missed_groups $group
  }
  puts $report [format "%-10s %-6s %4d %8s %8s %8s %6s  %-24s %s" $group $direction $count \
                  [text_of $figure] [text_of $budget] [text_of $slack] [expr {$slack eq "" ? "-" : $misses}] \
                  [expr {$full eq "" ? "-" : $full}] $note]
}

if {[llength $missed_pins]} {
  puts $report ""
  foreach item [lsort -dictionary -index 0 $missed_pins] {
    lassign $item full direction kind figure budget slack
    puts $report [format "miss  %-24s %-6s %8.1f ps against %6.1f ps, slack %7.1f ps %s" \
                    $full $direction $figure $budget $slack [expr {$kind eq "single" ? "" : $kind}]]
  }
}

# Tile clock pins against the top's registers
puts $report ""
puts $report [format "%-8s %10s %10s %10s %10s %10s  %s" tile "pin ps" "flops ps" "mean ps" "offset ps" "limit ps" within]
set outside {}
foreach tile $tiles {
  set flops  [dict get $reference $tile]
  set offset [expr {$flops - $register_mean}]
  set within [expr {abs($offset) <= $tolerance ? "yes" : "no"}]
  if {$within eq "no"} {
    lappend outside $tile
  }
  puts $report [format "%-8s %10.1f %10.1f %10.1f %10.1f %10.1f  %s" $tile [dict get $clock_pins $tile] \
                  $flops $register_mean $offset $tolerance $within]
}
puts $report [format "register mean over %d clk_core registers of the top" [dict size $registers]]

# ---------------------------------------------------------------- verdict
if {![llength $missed_groups] && ![llength $outside]} {
  set verdict "TILE PORTS MET"
} else {
  set verdict [format "TILE PORTS MISSED: %d groups (%s), %d pins, %d tile clock pins outside %s ps%s" \
                 [llength $missed_groups] [join $missed_groups ", "] [llength $missed_pins] \
                 [llength $outside] $tolerance [expr {[llength $outside] ? " ([join $outside {, }])" : ""}]]
}
puts $report ""
puts $report $verdict
close $report

set channel [open $::env(PORTS_REPORT)]
puts -nonewline [read $channel]
close $channel
if {$require_met && $verdict ne "TILE PORTS MET"} {
  exit 1
}
