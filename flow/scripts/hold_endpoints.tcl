# ============================================================================
# hold_endpoints.tcl : endpoints under a hold margin, one mode at one corner
# ============================================================================
# The timing ECO repairs in the functional mode, with scan_en free, while
# sign-off times each mode with its own clocks. In shift, the configuration
# registers are clocked by clk_core through the test-mode mux, so the scan
# links between the clk_core registers and them get a hold check that the
# functional mode does not make. This session lists the endpoints of one
# mode and corner whose hold slack lies under the margin, for the ECO
# (timing_eco.tcl, ECO_HOLD_LISTS) to delay.

foreach name {HOLD_ODB HOLD_SPEF HOLD_SDC HOLD_LIBS HOLD_MARGIN HOLD_OUT} {
  if {![info exists ::env($name)]} {
    puts "hold_endpoints: $name is not set"
    exit 1
  }
}
foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Slack in ps, the kit's time unit
set channel [open $::env(HOLD_OUT) w]
set listed 0
set ports 0
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN) \
                    -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  set slack [get_property $path_end slack]
  if {[$pin is_top_level_port]} {
    puts [format "hold_endpoints: output %s at %.1f ps is left to the ECO's own repair" [get_full_name $pin] $slack]
    incr ports
    continue
  }
  puts $channel [format "%s\t%.2f" [get_full_name $pin] $slack]
  incr listed
}
close $channel
puts [format "hold_endpoints: %d endpoints under %s ps of hold, worst %.1f ps" $listed $::env(HOLD_MARGIN) \
        [sta::worst_slack -min]]
