# ============================================================================
# timing_eco.tcl : last slew, setup and hold repair on a routed database
# ============================================================================

proc eco_fail {message} {
  puts "timing_eco: $message"
  puts "TIMING ECO FAIL"
  exit 1
}

foreach name {ECO_ODB ECO_SPEF ECO_LIBS_SLOW ECO_LIBS_FAST ECO_SDC ECO_RC ECO_ROUTE_SETUP
              ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_FILL ECO_ODB_OUT ECO_LIST_OUT ECO_DRC_OUT} {
  if {![info exists ::env($name)]} { eco_fail "$name is not set" }
}
foreach file [list $::env(ECO_ODB) $::env(ECO_SPEF) $::env(ECO_SDC) {*}$::env(ECO_RC) \
                {*}$::env(ECO_ROUTE_SETUP) {*}$::env(ECO_LIBS_SLOW) {*}$::env(ECO_LIBS_FAST)] {
  if {![file exists $file]} { eco_fail "$file is missing" }
}

# ============================================================================
# Design at both corners
# ============================================================================

# Both corners are loaded, as in the flow's own repair, whose final report
# read the same setup and hold as sign-off on this design. The extracted
# parasitics are read for each corner.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
foreach script $::env(ECO_RC) {
  source $script
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
# A design-wide transition limit below the cells' own (ECO_MAX_SLEW_PS) keeps
# part of the slew limit in hand: repair_design and the upsizing below
# take it as the limit.
if {[info exists ::env(ECO_MAX_SLEW_PS)]} {
  set_max_transition $::env(ECO_MAX_SLEW_PS) [current_design]
}
if {[info exists ::env(ECO_DONT_USE)]} {
  set_dont_use $::env(ECO_DONT_USE)
}

set block [ord::get_db_block]
proc eco_figures {label} {
  puts [format "timing_eco: %s, setup WNS %.1f ps, hold WNS %.1f ps, %d slew misses" $label \
          [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
          [sta::max_slew_violation_count]]
}
eco_figures before

# ============================================================================
# Repair
# ============================================================================

set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [$inst getMaster]
}

# The flow's routing layers and adjustments, as at its global route
foreach script $::env(ECO_ROUTE_SETUP) {
  source $script
}
remove_fillers
global_route -start_incremental
repair_design

# Nets that still miss a slew limit mostly cross a tile on M6, where no
# buffer can stand, so their driving buffer or inverter takes the strongest
# size of its kind and threshold.
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

set strongest {BUF {BUFx24 24} INV {INVx13 13}}
set upsized {}
foreach pin_name [eco_slew_pins] {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^(BUF|INV)x([0-9]+)f?_ASAP7_75t_(R|L|SL)$} $master -> kind size flavour]} continue
    lassign [dict get $strongest $kind] target_name target_size
    if {$size >= $target_size || [dict exists $upsized [get_full_name $inst]]} continue
    set target "${target_name}_ASAP7_75t_$flavour"
    replace_cell $inst $target
    dict set upsized [get_full_name $inst] $master
  }
}
puts [format "timing_eco: %d slew misses left after repair_design and %d drivers upsized" \
        [llength [eco_slew_pins]] [dict size $upsized]]

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
# Hold repair keeps the setup margin too: with -setup_margin 0 it took run
# E4's worst setup path from +16.3 to +8.4 ps in a trial without routing.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 5

# Hold in the other analyses (ECO_HOLD_LISTS): the shift mode on the tile's
# views (hold_endpoints.tcl) and both modes in flat timing
# (hold_endpoints.tcl in sta). Each listed endpoint under the margin gets
# delay buffers before its pin, as many as its worst shortfall needs at
# ECO_HOLD_BUFFER_PS each. An endpoint whose path in this session has too
# little setup slack for the delay is left, and named.
# Endpoints of this session that repair_timing left under the hold margin
# (RSZ-0064: on run E4's routed top, u_feeder/r1_data[98]/SI at 3.0 ps
# against 13 ps) are mended the same way.
proc eco_session_hold {} {
  sta::redirect_string_begin
  report_checks -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 100000 \
    -endpoint_path_count 1 -format end
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \([^)]*\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      lappend found [list $pin $slack]
    }
  }
  return $found
}

proc eco_other_mode_hold {} {
  set shortfall {}
  foreach entry [eco_session_hold] {
    lassign $entry pin_name slack
    dict set shortfall $pin_name [expr {$::env(ECO_HOLD_MARGIN) - $slack}]
  }
  set lists [expr {[info exists ::env(ECO_HOLD_LISTS)] ? $::env(ECO_HOLD_LISTS) : {}}]
  foreach file $lists {
    if {![file readable $file]} { eco_fail "$file is missing" }
    set channel [open $file]
    foreach line [split [string trim [read $channel]] "\n"] {
      if {$line eq ""} continue
      if {[llength [split $line "\t"]] != 2} { eco_fail "$file: unread line '$line'" }
      lassign [split $line "\t"] pin_name slack
      set need [expr {$::env(ECO_HOLD_MARGIN) - $slack}]
      if {![dict exists $shortfall $pin_name] || $need > [dict get $shortfall $pin_name]} {
        dict set shortfall $pin_name $need
      }
    }
    close $channel
  }
  eco_hold_insert $shortfall "in this session and the other analyses"
}

# Delay buffers before each endpoint of a shortfall list {pin need}
set ::eco_hold_count 0
proc eco_hold_insert {shortfall label} {
  set inserted 0
  set left {}
  dict for {pin_name need} $shortfall {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} { eco_fail "the hold list names $pin_name, which the design lacks" }
    set count [expr {max(1, int(ceil($need / $::env(ECO_HOLD_BUFFER_PS))))}]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < $::env(ECO_SETUP_MARGIN) + 4 * $count * $::env(ECO_HOLD_BUFFER_PS)} {
      lappend left [format "%s (setup %.1f ps)" $pin_name $setup]
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      incr inserted
      set number [incr ::eco_hold_count]
      insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
        -buffer_name eco_mode_hold_$number -net_name eco_mode_hold_net_$number
    }
  }
  puts [format "timing_eco: %d endpoints under the hold margin %s, %d buffers inserted, %d left%s" \
          [dict size $shortfall] $label $inserted [llength $left] [expr {[llength $left] ? ": [join $left {, }]" : ""}]]
  return $inserted
}
eco_other_mode_hold

# A buffer can give less than ECO_HOLD_BUFFER_PS where it takes a large load
# off the path (scan_in[19] to u_feeder/r1_data[98]/SI on run E4: 3.0 to
# 7.3 ps with two), so this session's endpoints are looked at again, up to
# three times.
for {set pass 1} {$pass <= 3} {incr pass} {
  set shortfall {}
  foreach entry [eco_session_hold] {
    lassign $entry pin_name slack
    dict set shortfall $pin_name [expr {$::env(ECO_HOLD_MARGIN) - $slack}]
  }
  if {![dict size $shortfall]} break
  if {[eco_hold_insert $shortfall "in this session, pass $pass"] == 0} break
}
eco_figures "after repair (changed nets estimated)"

# ECO_DRY_RUN=1 stops here, before any cell is placed or routed, for a look
# at the repair's figures on a database that is kept as it was.
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) eq "1"} {
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} { incr count }
  }
  puts "timing_eco: dry run, $count new cells, nothing written"
  foreach group {smp_data smp_valid tbl_data tbl_load slot_sel soft_load thr_data rst_core_n} {
    set worst {}
    foreach pin [get_pins -quiet u_tile*/$group*] {
      lappend worst [get_property $pin slack_max] [get_property $pin slack_min]
    }
    set worst [lsort -real [lsearch -all -inline -not $worst INF]]
    puts [format "timing_eco: dry run, tile pins %s, worst slack %s ps" $group [lindex $worst 0]]
  }
  report_checks -path_delay max -group_path_count 12 -format end
  report_checks -path_delay min -group_path_count 12 -format end
  report_checks -path_delay min -fields {slew cap input_pins} -digits 1
  exit 0
}

# Cells that were there stay in place: only new cells and cells that
# changed width are legalized, into the space that the fillers leave. A
# swap to another threshold keeps footprint and pins.
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $existing $name]} {
    lappend added $inst
  } elseif {[[dict get $existing $name] getWidth] != [[$inst getMaster] getWidth]} {
    lappend resized $inst
    dict unset existing $name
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

# Every net of a new or resized cell is routed again.
set touched {}
foreach inst [concat $added $resized] {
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

source [file join [file dirname [file normalize [info script]]] eco_route.tcl]
if {![llength $added] && ![llength $resized]} {
  puts "timing_eco: the repair changed no cell, so nothing is routed again"
} else {
  set log_file [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : ""}]
  foreach net [eco_detailed_route $::env(ECO_DRC_OUT) $log_file timing_eco eco_fail] {
    dict set touched [$net getName] $net
  }
}
filler_placement $::env(ECO_FILL)

set list [open $::env(ECO_LIST_OUT) w]
foreach inst $added {
  puts $list [join [list [$inst getName] [[$inst getMaster] getName]] "\t"]
}
close $list

# ============================================================================
# Result
# ============================================================================

if {[llength $added] || [llength $resized]} {
  if {![file exists $::env(ECO_DRC_OUT)]} { eco_fail "detailed routing wrote no report" }
  set channel [open $::env(ECO_DRC_OUT)]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  if {$violations > 0} {
    eco_fail "$violations routing violations after the ECO's detailed routing, see $::env(ECO_DRC_OUT)"
  }
}
puts [format "timing_eco: %d new and %d resized cells, %d nets routed again without violations" \
        [llength $added] [llength $resized] [dict size $touched]]
write_db $::env(ECO_ODB_OUT)
puts "TIMING ECO DONE"
