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
              FFE_SRAM_LEAD_PS FFE_BRANCH_TOLERANCE_PS} {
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
# extraction move them again, so each head is measured on the extracted
# wires and the balance takes up to ECO_ROUNDS more rounds against the
# heads' median at SS, each routed and extracted before the next. Only delay
# buffers of the balance are added or taken out, so the routed wires of
# every other net stay.
foreach script $::env(ECO_ROUTE_SETUP) {
  source $script
}
remove_fillers

set ::ffe_balance_count 0
set means  [ffe_head_means]
set target [ffe_median_target $means]
clock_eco_heads $report "heads before, extracted parasitics" $means
set new_cells 0
set routed_nets 0
for {set round 0} {$round < $::env(ECO_ROUNDS)} {incr round} {
  set existing {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
  }

  global_route -start_incremental
  set ::ffe_joined_nets {}
  lassign [ffe_balance_round $means $target $::env(FFE_BRANCH_TOLERANCE_PS) clock_branch_delay_eco] \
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
