# ============================================================================
# hold_eco.tcl : hold repair on a routed database
# ============================================================================

proc eco_fail {message} {
  puts "hold_eco: $message"
  puts "HOLD ECO FAIL"
  exit 1
}

foreach name {ECO_ODB ECO_SPEF ECO_LIBS ECO_SDC ECO_RC ECO_ROUTE_SETUP ECO_HOLD_MARGIN ECO_FILL ECO_ODB_OUT ECO_LIST_OUT} {
  if {![info exists ::env($name)]} { eco_fail "$name is not set" }
}
foreach file [list $::env(ECO_ODB) $::env(ECO_SPEF) $::env(ECO_SDC) {*}$::env(ECO_RC) {*}$::env(ECO_ROUTE_SETUP) {*}$::env(ECO_LIBS)] {
  if {![file exists $file]} { eco_fail "$file is missing" }
}

# ============================================================================
# Design at the fast corner
# ============================================================================

# One corner only: with several loaded, the top's generated clocks mix their
# latencies and the repair would chase hold misses that sign-off, one corner
# at a time, does not see.
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_ODB)
read_spef $::env(ECO_SPEF)
foreach script $::env(ECO_RC) {
  source $script
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

if {[info exists ::env(ECO_DONT_USE)]} {
  set_dont_use $::env(ECO_DONT_USE)
}

set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set before_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
set before_setup [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "hold_eco: before, hold WNS %.1f ps, setup WNS %.1f ps at this corner" $before_hold $before_setup]

# ============================================================================
# Repair
# ============================================================================

# Cells already placed stay where they are: only the new buffers are
# legalized, into the space that the fillers leave.
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

# The flow's routing layers and adjustments, as at its global route
foreach script $::env(ECO_ROUTE_SETUP) {
  source $script
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -setup_margin 0 -max_buffer_percent 5 -verbose

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net of a new buffer is routed again.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -verbose 1
filler_placement $::env(ECO_FILL)

set list [open $::env(ECO_LIST_OUT) w]
foreach inst $added {
  puts $list [join [list [$inst getName] [[$inst getMaster] getName]] "\t"]
}
close $list

# ============================================================================
# Result
# ============================================================================

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  eco_fail "$violations routing violations after the ECO's detailed routing"
}
puts [format "hold_eco: %d buffers on %d nets, routed without violations" [llength $added] [dict size $touched]]
write_db $::env(ECO_ODB_OUT)
puts "HOLD ECO DONE"
