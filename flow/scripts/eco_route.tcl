# ============================================================================
# eco_route.tcl : detailed routing of an ECO with access retries
# ============================================================================

# Detailed routing can stop with DRT-1231 at a pin that has no access point
# next to a new cell (run 3's ECO: u_capture/later[1]/SE, in its third
# round). The router writes nothing to the database before it ends, so the
# wires of the nets at the pins named in the log are destroyed as well and
# the router runs again, at most three times. The pin names come from the
# session's log, since the error that reaches Tcl carries only the code.
proc eco_access_pins {log_file} {
  if {![file readable $log_file]} { return {} }
  set channel [open $log_file]
  set text [read $channel]
  close $channel
  set pins {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    dict set pins $pin 1
  }
  return [dict keys $pins]
}

# A detailed route that starts from the routed wires does not settle on this
# top: with no edit at all it read 637 metal-spacing violations on M1 and M2
# after each of its first two iterations and stopped with DRT-1231 in the
# third (runs/top_clock_route.rst, section 8). So, unless ECO_ROUTE_FROM is
# "wires", every signal net's wires are destroyed and the router starts from
# the guides, as the flow's own detailed route does from global routing: the
# guides of the routed database are kept, and global_route -end_incremental
# has given the changed nets new ones. Special and supply nets keep theirs.
# Returns the number of nets whose wires were destroyed.
proc eco_clear_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc eco_route_from_guides {} {
  if {![info exists ::env(ECO_ROUTE_FROM)] || $::env(ECO_ROUTE_FROM) eq "guides"} { return 1 }
  if {$::env(ECO_ROUTE_FROM) eq "wires"} { return 0 }
  error "ECO_ROUTE_FROM is '$::env(ECO_ROUTE_FROM)', not guides or wires"
}

# Routes the design with the retries above. label names the ECO in the log,
# fail is the command that ends the session, and log_file is the session's
# log or "". Returns the nets whose wires were destroyed for a retry.
proc eco_detailed_route {drc_out log_file label fail} {
  set block   [ord::get_db_block]
  set cleared {}
  set nets    {}
  if {[eco_route_from_guides]} {
    puts "$label: wires of [eco_clear_wires] signal nets destroyed, detailed routing starts from the guides"
  }
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_out -verbose 1} message]} break
    if {![string match *DRT-1231* $message] || $attempt == 3 || $log_file eq ""} {
      {*}$fail "detailed routing stopped (attempt $attempt): $message"
    }
    set new_pins {}
    foreach pin_name [eco_access_pins $log_file] {
      if {[dict exists $cleared $pin_name]} continue
      dict set cleared $pin_name 1
      # The log keeps the database's escapes in names with brackets
      # (later\[252\]), and a name without them is tried as well.
      set iterm [$block findITerm $pin_name]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin_name]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        {*}$fail "DRT-1231 names $pin_name, which has no net"
      }
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend nets [$iterm getNet]
      lappend new_pins $pin_name
    }
    if {![llength $new_pins]} {
      {*}$fail "detailed routing stopped with DRT-1231 and the log names no new pin"
    }
    puts "$label: DRT-1231 at [join [string map {\\ {}} $new_pins] {, }]; their nets' wires destroyed, routing again"
  }
  return $nets
}
