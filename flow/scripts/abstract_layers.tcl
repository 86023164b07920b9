# ============================================================================
# abstract_layers.tcl : keep an abstract's obstructions on routing and cut
# layers only (sourced by flow/ffe_tile/views.tcl and write_handoff.tcl)
# ============================================================================
# write_abstract_lef obstructs every layer that the block uses, the cells'
# threshold implants too. Those are of no use to the level above: it places
# no cell over the block, and the implants would tie the abstract to the Vt
# mix, which the leakage recovery ECO changes. The LEF at `path` is rewritten
# with the OBS lines of other layers left out; every other line is kept as
# written. A layer that the kit does not know, or an OBS section without an
# END, stops the script.

proc abstract_keep_routing_layers {path who} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set in_obstruction 0
  set skip 0
  set dropped {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set skip 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer [[ord::get_db_tech] findLayer $name]
      if {$layer eq "NULL"} { error "$who: the abstract names an unknown layer $name" }
      set skip [expr {[$layer getType] ni {ROUTING CUT}}]
      if {$skip} { lappend dropped $name }
    }
    if {!$skip} { lappend kept $line }
  }
  if {$in_obstruction} { error "$who: the abstract's OBS section has no END" }
  set channel [open $path w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "$who: abstract without the obstructions on [join $dropped {, }]"
}
