# ============================================================================
# clock_skew.tcl : insertion delay and skew of a routed level
# ============================================================================

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# ---------------------------------------------------------------- inputs
foreach name {SKEW_ODB SKEW_SPEF SKEW_SDC SKEW_LIBS SKEW_CORNER SKEW_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(SKEW_CORNER)
if {$corner ni {slow fast}} {
  fail "SKEW_CORNER is $corner, not slow or fast"
}

# SKEW_SPEF=placement estimates the wires from placement instead, with the
# clock wires at M5's RC as the top's tree step takes them, and
# SKEW_SPEF=global_route from the routes of a global-routed database. Such
# figures are not the extracted ones.
set estimate [expr {$::env(SKEW_SPEF) in {placement global_route}}]
set inputs [list $::env(SKEW_ODB) $::env(SKEW_SDC) {*}$::env(SKEW_LIBS)]
if {!$estimate} {
  lappend inputs $::env(SKEW_SPEF)
}
if {[info exists ::env(SKEW_TILE_INSERTION)]} {
  lappend inputs $::env(SKEW_TILE_INSERTION)
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}

# ---------------------------------------------------------------- design
foreach library $::env(SKEW_LIBS) {
  read_liberty $library
}
read_db $::env(SKEW_ODB)
set block [ord::get_db_block]

if {$::env(SKEW_SPEF) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$::env(SKEW_SPEF) eq "global_route"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
} else {
  read_spef $::env(SKEW_SPEF)
}

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- tile insertion delay
# A tile clock pin stands for the tile's flops, so it is reported with the
# insertion delay of the tile's timing view for the same corner.
set insertion ""
if {[info exists ::env(SKEW_TILE_INSERTION)]} {
  set table [open $::env(SKEW_TILE_INSERTION)]
  foreach line [split [read $table] "\n"] {
    if {[regexp "_${corner}\\s+(\[-\\d.\]+)\\s*ps" $line -> delay]} {
      set insertion $delay
    }
  }
  close $table
  if {$insertion eq ""} {
    fail "$::env(SKEW_TILE_INSERTION) has no $corner insertion delay"
  }
}

# ---------------------------------------------------------------- sinks
# Arrivals are the mean of early and late at the active edge, in ps. Clock
# gates are left out, as in the port budgets of the SDC.
sta::worst_slack_cmd max
set macros [::clock_arrival::macros]
set arrivals {}
set unclocked {}

foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macros} continue
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  set found [::clock_arrival::at_vertex $vertex $edge]
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
  }
  dict for {clock corners} $found {
    dict for {name seconds} $corners {
      dict lappend arrivals [list $clock registers] [expr {1e12 * $seconds}]
    }
  }
}

# Macro clock pins, found by the clock attribute of their Liberty pin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "ffe_tile"} {
    set group "tile pins"
    set offset $insertion
    if {$offset eq ""} {
      fail "tile [$inst getName] is placed, but SKEW_TILE_INSERTION is not set"
    }
  } else {
    set group "SRAM pins"
    set offset 0.0
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set port [$pin liberty_port]
    if {$port in {"" NULL} || ![get_property $port is_clock]} continue
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict size $found]} {
      lappend unclocked [get_full_name $pin]
    }
    dict for {clock corners} $found {
      dict for {name seconds} $corners {
        dict lappend arrivals [list $clock $group] [expr {1e12 * $seconds + $offset}]
      }
    }
  }
}

# ---------------------------------------------------------------- report
# The balanced row holds a clock's registers and tile pins together, which
# the top's tree balances against each other. SRAM pins are clocked early on
# purpose, so they get a row of their own.
set report [open $::env(SKEW_REPORT) w]
switch -- $::env(SKEW_SPEF) {
  placement    { set parasitics "estimated from placement, clock wires at M5's RC" }
  global_route { set parasitics "estimated from the global routes" }
  default      { set parasitics "extracted, [file tail $::env(SKEW_SPEF)]" }
}
puts $report "design      [$block getName]"
puts $report "database    [file tail $::env(SKEW_ODB)]"
puts $report "parasitics  $parasitics"
puts $report "corner      $corner"
if {$insertion ne ""} {
  puts $report "tile delay  $insertion ps, added at the tile pins"
}
puts $report ""
puts $report [format "%-10s %-12s %6s %8s %8s %8s %8s" clock sinks count "min ps" "mean ps" "max ps" "skew ps"]

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}

set empty {}
foreach clock [lsort $clocks] {
  if {![dict exists $arrivals [list $clock registers]]} {
    lappend empty $clock
    continue
  }
  set balanced [dict get $arrivals [list $clock registers]]
  if {[dict exists $arrivals [list $clock "tile pins"]]} {
    lappend balanced {*}[dict get $arrivals [list $clock "tile pins"]]
    dict set arrivals [list $clock "balanced"] $balanced
  }
  foreach group {registers "tile pins" "balanced" "SRAM pins"} {
    if {![dict exists $arrivals [list $clock $group]]} continue
    set times [dict get $arrivals [list $clock $group]]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-10s %-12s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $times] \
                    $earliest $mean $latest [expr {$latest - $earliest}]]
  }
}

# ---------------------------------------------------------------- verdict
set verdict "CLOCK REPORT DONE"
if {[llength $unclocked]} {
  puts $report ""
  foreach name [lrange [lsort $unclocked] 0 19] {
    puts $report "no clock arrival  $name"
  }
  set count [llength $unclocked]
  set noun [expr {$count == 1 ? "pin has" : "pins have"}]
  set verdict "FAIL: $count clock $noun no clock arrival, first [lindex [lsort $unclocked] 0]"
} elseif {[llength $empty]} {
  set verdict "FAIL: clock [join $empty {, }] reaches no register"
}
puts $report ""
puts $report $verdict
close $report

set channel [open $::env(SKEW_REPORT)]
puts -nonewline [read $channel]
close $channel
if {$verdict ne "CLOCK REPORT DONE"} {
  exit 1
}
