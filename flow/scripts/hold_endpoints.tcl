# ============================================================================
# hold_endpoints.tcl : the top's endpoints under a hold margin, one mode at
# one corner, on the tile's views or flat
# ============================================================================
# The timing ECO repairs in the functional mode, with scan_en free, on the
# tile's views, while sign-off times each mode with its own clocks. In
# shift, the configuration registers are clocked by clk_core through the
# test-mode mux, so the scan links between the clk_core registers and them
# get a hold check that the functional mode does not make. Flat timing
# (flat_timing.tcl) links the tiles' netlists into the top, and its port
# budgets then count from another reference register, since the tiles'
# flops join the registers' mean arrival (runs/make_signoff_run2.rst,
# section 5). This session lists the endpoints of the top whose hold slack
# lies under the margin in one mode and corner, for the ECO (timing_eco.tcl,
# ECO_HOLD_LISTS) to delay.
#
# In openroad, from the database (HOLD_ODB, HOLD_SPEF, HOLD_LIBS with the
# tile's views, HOLD_SDC); in sta, flat, when FLAT_TOP_NETLIST is set
# (flat_load.tcl and its FLAT_ settings). Endpoints inside a tile or at an
# output port cannot take a buffer at the top and are named in the log.

proc hold_fail {message} {
  puts "hold_endpoints: $message"
  exit 1
}
proc flat_fail {message} {
  hold_fail $message
}
foreach name {HOLD_MARGIN HOLD_OUT} {
  if {![info exists ::env($name)]} { hold_fail "$name is not set" }
}

set tiles {}
if {[info exists ::env(FLAT_TOP_NETLIST)]} {
  source [file join [file dirname [info script]] flat_load.tcl]
} else {
  foreach name {HOLD_ODB HOLD_SPEF HOLD_SDC HOLD_LIBS} {
    if {![info exists ::env($name)]} { hold_fail "$name is not set" }
  }
  foreach library $::env(HOLD_LIBS) {
    read_liberty $library
  }
  read_db $::env(HOLD_ODB)
  read_spef $::env(HOLD_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
}

# Slack in ps, the kit's time unit
set channel [open $::env(HOLD_OUT) w]
set listed 0
set left 0
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN) \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path_end slack]
  set inside ""
  foreach tile $tiles {
    if {[string first "[get_full_name $tile]/" $name] == 0} { set inside [get_full_name $tile] }
  }
  if {[$pin is_top_level_port] || $inside ne ""} {
    puts [format "hold_endpoints: %s at %.1f ps is %s, left to the ECO's own repair" $name $slack \
            [expr {$inside ne "" ? "inside $inside" : "an output port"}]]
    incr left
    continue
  }
  puts $channel [format "%s\t%.2f" $name $slack]
  incr listed
}
close $channel
puts [format "hold_endpoints: %d endpoints of the top under %s ps of hold, %d left, worst %.1f ps" \
        $listed $::env(HOLD_MARGIN) $left [expr {1e12 * [sta::worst_slack_cmd min]}]]
