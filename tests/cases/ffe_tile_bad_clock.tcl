# ============================================================================
# ffe_tile_bad_clock.tcl : routed tile with one unclocked flop
# ============================================================================
# Run by tests/checks.mk on a copy of the routed tile (BAD_INPUT, written to
# BAD_OUTPUT). The CLK pin of the first scan flop is disconnected from its
# clock net, so flow/scripts/clock_skew.tcl must fail and name that pin.

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

set flop ""
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
if {$flop eq ""} { error "bad clock: the tile has no flop" }

# The report names pins as STA does, without the escapes of the database.
[$flop findITerm CLK] disconnect
puts "bad clock: CLK of [string map {\\ {}} [$flop getName]] disconnected"

write_db $::env(BAD_OUTPUT)
