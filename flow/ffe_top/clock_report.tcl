# =============================================================================
# clock_report.tcl : ffe_top clock arrival and skew by region
# =============================================================================

# Tile insertion delay at a corner (ps), from the tile's view report
proc ffe_tile_insertion {corner} {
  set table [open $::env(FFE_TILE_VIEWS)/insertion_delay.txt]
  set lines [split [read $table] "\n"]
  close $table
  foreach line $lines {
    if {[regexp "_${corner}\\s+(\[-\\d.\]+)\\s*ps" $line -> delay]} { return $delay }
  }
  error "clock_report: no $corner insertion delay in $::env(FFE_TILE_VIEWS)/insertion_delay.txt"
}

# Registers are grouped by the floorplan region that holds them. A tile's
# clock pin counts with the insertion delay that the tile's timing report
# gives for the corner, so the tile row shows when its flops are clocked.
# Arrivals are the mean of early and late, in ps, at each corner.
proc ffe_clock_report {file} {
  set block       [ord::get_db_block]
  set dbu         [$block getDbUnitsPerMicron]
  set die         [$block getDieArea]
  set west_edge   [expr {$::env(FFE_WEST_STRIP) * $dbu}]
  set north_edge  [expr {[$die yMax] - $::env(FFE_NORTH_STRIP) * $dbu}]
  set east_edge   [expr {[$die xMax] - 8.0 * $dbu}]

  # Arrivals by clock, group and corner
  sta::worst_slack_cmd max
  set arrivals {}
  set pins {}
  foreach pin [concat [sta::all_registers -clock_pins] [get_pins u_tile*/clk_core] \
                 [get_pins u_capture/u_ram*/u_macro/clk]] {
    dict set pins [get_full_name $pin] $pin
  }
  foreach pin [dict values $pins] {
    set inst   [$pin instance]
    set master [[$inst cell] name]
    set vertex [lindex [$pin vertices] 0]
    set edge   [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      set edge rise
    }
    set box [[sta::sta_to_db_inst $inst] getBBox]

    if {$master eq "ffe_tile"} {
      set group "tile pins"
    } elseif {$master eq "fakeram_256x64"} {
      set group "SRAM pins"
    } elseif {[regexp {^ICG} $master]} {
      set group "clock gates"
    } elseif {[$box yMin] > $north_edge} {
      set group "north strip"
    } elseif {[$box xMin] < $west_edge} {
      set group "west strip"
    } elseif {[$box xMin] > $east_edge} {
      set group "east strip"
    } else {
      set group "channels"
    }

    dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
      dict for {corner seconds} $corners {
        set time [expr {1e12 * $seconds}]
        if {$group eq "tile pins"} {
          set time [expr {$time + [ffe_tile_insertion $corner]}]
        }
        dict lappend arrivals [list $clock $group $corner] $time
      }
    }
  }

  # Table
  set report [open $file w]
  puts $report [format "%-10s %-12s %-6s %6s %8s %8s %8s" clock group corner sinks min mean max]
  foreach key [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $key]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-10s %-12s %-6s %6d %8.1f %8.1f %8.1f" {*}$key [llength $times] \
                    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }

  # Skew over the flops and the tiles' flops, gates and SRAMs apart
  puts $report ""
  puts $report [format "%-10s %-6s %8s %8s %8s" clock corner earliest latest skew]
  set spans {}
  dict for {key times} $arrivals {
    lassign $key clock group corner
    if {$group in {"clock gates" "SRAM pins"}} continue
    dict lappend spans [list $clock $corner] {*}$times
  }
  foreach key [lsort [dict keys $spans]] {
    set times    [dict get $spans $key]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest   [tcl::mathfunc::max {*}$times]
    puts $report [format "%-10s %-6s %8.1f %8.1f %8.1f" {*}$key $earliest $latest [expr {$latest - $earliest}]]
  }
  close $report

  set channel [open $file]
  puts [read $channel]
  close $channel
}
