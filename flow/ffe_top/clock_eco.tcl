# =============================================================================
# clock_eco.tcl : ffe_top branch balance on the routed database
# =============================================================================

proc clock_eco_fail {message} {
  puts "clock_eco: $message"
  puts "CLOCK ECO FAIL"
  exit 1
}

foreach name {ECO_ODB ECO_SPEF ECO_LIBS_SLOW ECO_LIBS_FAST ECO_SDC ECO_RC ECO_ROUTE_SETUP
              ECO_FILL ECO_LOG ECO_ROUNDS ECO_RCX_RULES ECO_SPEF_OUT ECO_ODB_OUT ECO_DRC_OUT ECO_REPORT FFE_TILE_VIEWS
              FFE_SRAM_LEAD_PS ECO_BUFFER_PS ECO_TARGET_PS ECO_TARGET_WINDOW_PS} {
  if {![info exists ::env($name)]} { clock_eco_fail "$name is not set" }
}
foreach file [list $::env(ECO_ODB) $::env(ECO_SPEF) $::env(ECO_SDC) {*}$::env(ECO_RC) \
                {*}$::env(ECO_ROUTE_SETUP) {*}$::env(ECO_LIBS_SLOW) {*}$::env(ECO_LIBS_FAST)] {
  if {![file exists $file]} { clock_eco_fail "$file is missing" }
}

# =============================================================================
# Design at both corners
# =============================================================================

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

set here [file dirname [file normalize [info script]]]
source [file join $here clock_report.tcl]
source [file join $here clock_heads.tcl]
source [file join $here .. scripts eco_route.tcl]

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

proc clock_eco_heads {report label means} {
  puts $report "$label"
  puts $report [format "%-64s %6s %8s %8s" head sinks "SS ps" "FF ps"]
  dict for {head corners} $means {
    puts $report [format "%-64s %6d %8.1f %8.1f" [[$head getInst] getName] [dict get $corners count] \
                    [dict get $corners slow] [dict get $corners fast]]
  }
  puts $report ""
}

# =============================================================================
# Balance
# =============================================================================

# The heads were balanced with global-route parasitics. Detailed routing and
# extraction move them again: on run E4 the heads spread from 460.9 to
# 534.8 ps at SS, while the registers below any one head lay within a few ps
# of each other (run record Top clock through routing). So each head is
# measured on the extracted wires and given the whole number of delay
# buffers (ECO_BUFFER_PS each at SS) that brings it nearest the target: an
# early head gets a chain of BUFx4 at the highest knob above it whose heads
# all want one, and a late head loses delay buffers of the balance above it
# whose heads are all late. Whole buffers leave each head up to half a
# buffer off, so the target is chosen within ECO_TARGET_WINDOW_PS of the
# block's insertion delay ECO_TARGET_PS (its clock interface, hand-off
# notes 2.2) where the heads' predicted spread is smallest. Only delay
# buffers of the balance are added or taken out, so the routed wires of
# every other net stay. ECO_ROUNDS more rounds may follow, each routed and
# extracted before the next.

# Heads below each knob, on the netlist as it stands
proc eco_below {heads} {
  set below {}
  foreach head $heads {
    foreach knob [ffe_knobs_of $head] { dict lappend below $knob $head }
  }
  return $below
}

# The balance delay buffers above a head, nearest first
proc eco_delay_knobs {head} {
  set knobs {}
  foreach knob [lrange [ffe_knobs_of $head] 1 end] {
    if {[string match clock_branch_delay_* [[$knob getInst] getName]]} { lappend knobs $knob }
  }
  return $knobs
}

# Whole buffers that each head wants against a target (positive: add)
proc eco_wanted {means target step} {
  set wanted {}
  dict for {head corners} $means {
    dict set wanted $head [expr {round(($target - [dict get $corners slow]) / double($step))}]
  }
  return $wanted
}

# The target within the window where the heads' predicted arrivals, after
# whole buffers (a late head no further than the delay buffers above it
# allow), spread least; ties go to the target nearest the interface figure.
proc eco_choose_target {means centre window step} {
  set best ""
  for {set offset [expr {-$window}]} {$offset <= $window} {set offset [expr {$offset + 0.5}]} {
    set target [expr {$centre + $offset}]
    set low  1e9
    set high -1e9
    dict for {head count} [eco_wanted $means $target $step] {
      if {$count < 0} {
        set count [expr {max($count, -[llength [eco_delay_knobs $head]])}]
      }
      set time [expr {[dict get $means $head slow] + $count * $step}]
      set low  [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    set spread [expr {$high - $low}]
    if {$best eq "" || $spread < [lindex $best 1] - 1e-9 ||
        (abs($spread - [lindex $best 1]) < 1e-9 && abs($offset) < abs([lindex $best 0] - $centre))} {
      set best [list $target $spread $low $high]
    }
  }
  return $best
}

# One round: delay chains on early heads, delay buffers out above late ones.
# Returns the buffers added and taken out and the early and late heads.
proc eco_balance_round {means target step prefix} {
  set wanted [eco_wanted $means $target $step]
  set heads  [dict keys $means]
  set early 0
  set late 0
  dict for {head count} $wanted {
    if {$count > 0} { incr early }
    if {$count < 0} { incr late }
  }

  # Early heads: the highest knob whose heads all want a buffer takes as
  # many as the least of them wants.
  set added 0
  foreach head $heads {
    while {[dict get $wanted $head] > 0} {
      set below [eco_below $heads]
      set pick $head
      foreach knob [ffe_knobs_of $head] {
        set all 1
        foreach other [dict get $below $knob] {
          if {[dict get $wanted $other] <= 0} { set all 0 }
        }
        if {!$all} break
        set pick $knob
      }
      set count [tcl::mathfunc::min {*}[lmap other [dict get $below $pick] { dict get $wanted $other }]]
      for {set i 0} {$i < $count} {incr i} {
        ffe_delay_buffer $pick ${prefix}_[incr ::ffe_balance_count]
        incr added
      }
      foreach other [dict get $below $pick] {
        dict incr wanted $other [expr {-$count}]
      }
    }
  }

  # Late heads: the highest delay buffer above whose heads are all late
  # goes, until the head is at its count or none is left.
  set removed 0
  foreach head $heads {
    while {[dict get $wanted $head] < 0} {
      set below [eco_below $heads]
      set pick ""
      foreach knob [eco_delay_knobs $head] {
        set all 1
        foreach other [dict get $below $knob] {
          if {[dict get $wanted $other] >= 0} { set all 0 }
        }
        if {$all} { set pick $knob }
      }
      if {$pick eq ""} break
      set gone [dict get $below $pick]
      ffe_remove_delay $pick
      incr removed
      foreach other $gone {
        dict incr wanted $other
      }
    }
  }
  return [list $added $removed $early $late]
}

foreach script $::env(ECO_ROUTE_SETUP) {
  source $script
}
remove_fillers

set ::ffe_balance_count 0
set means [ffe_head_means]
lassign [eco_choose_target $means $::env(ECO_TARGET_PS) $::env(ECO_TARGET_WINDOW_PS) $::env(ECO_BUFFER_PS)] \
  target spread low high
puts [format "clock_eco: target %.1f ps at SS, heads predicted from %.1f to %.1f ps (%.1f ps)" \
        $target $low $high $spread]
clock_eco_heads $report "heads before, extracted parasitics" $means
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN) eq "1"} {
  lassign [eco_balance_round $means $target $::env(ECO_BUFFER_PS) clock_branch_delay_eco] added removed early late
  puts [format "clock_eco: dry run, %d early and %d late heads, %d delay buffers added, %d removed" \
          $early $late $added $removed]
  close $report
  exit 0
}
set new_cells 0
set routed_nets 0
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }

  global_route -start_incremental
  set ::ffe_joined_nets {}
  lassign [eco_balance_round $means $target $::env(ECO_BUFFER_PS) clock_branch_delay_eco] \
    added removed early late
  puts [format "clock_eco: round %d, %d early and %d late heads against %.1f ps at SS, %d delay buffers added, %d removed" \
          $round $early $late $target $added $removed]
  if {$added + $removed == 0} {
    global_route -end_incremental
    break
  }

  # New buffers are legalized into the space that the fillers leave, and
  # every other cell stays in place.
  set new {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
      lappend new $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The nets of new buffers and the nets that a removed buffer joined are
  # routed again.
  set touched {}
  foreach inst $new {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net $::ffe_joined_nets {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  foreach net [eco_detailed_route $::env(ECO_DRC_OUT) $::env(ECO_LOG) clock_eco clock_eco_fail] {
    dict set touched [$net getName] $net
  }
  set channel [open $::env(ECO_DRC_OUT)]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
  if {$violations > 0} {
    clock_eco_fail "$violations routing violations after detailed routing, see $::env(ECO_DRC_OUT)"
  }
  incr new_cells [llength $new]
  incr routed_nets [dict size $touched]

# The next round and the report read the new wires.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $::env(ECO_SPEF_OUT)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_OUT)
  }
  set means [ffe_head_means]
  clock_eco_heads $report "heads after round $round, extracted parasitics" $means
}
filler_placement $::env(ECO_FILL)
global_connect

# =============================================================================
# Result
# =============================================================================

# The flow variant's final report extracts the whole design again.
close $report

puts [format "clock_eco: %d new cells, %d nets routed again" $new_cells $routed_nets]
write_db $::env(ECO_ODB_OUT)
puts "CLOCK ECO DONE"
