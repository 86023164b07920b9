# ============================================================================
# ffe_top_late_port.tcl : top with one late tile input
# ============================================================================
# Run by tests/checks.mk on a copy of the top (BAD_INPUT, written to
# BAD_OUTPUT). A chain of hold buffers in front of one single-cycle tile
# input (BAD_PIN, u_tile3/slot_sel[0] unless set) delays it far past the
# tile's 550 ps at SS, so flow/scripts/tile_ports.tcl must name that pin.

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

set name {u_tile3/slot_sel[0]}
if {[info exists ::env(BAD_PIN)] && $::env(BAD_PIN) ne ""} {
  set name $::env(BAD_PIN)
}
set tile [$block findInst [file dirname $name]]
if {$tile eq "NULL"} { error "late port: no instance [file dirname $name]" }
set iterm [$tile findITerm [file tail $name]]
if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
  error "late port: $name is no connected input"
}

# ---------------------------------------------------------------- buffer chain
# The buffers sit on the tile pin, so that the chain adds cell delay and
# next to no wire.
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set count  4
set box    [$iterm getBBox]
set feed   [$iterm getNet]
$iterm disconnect
for {set index 0} {$index < $count} {incr index} {
  set buffer [odb::dbInst_create $block $master late_port_buffer_$index]
  set net    [odb::dbNet_create $block late_port_net_$index]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set feed $net
}
$iterm connect $feed
puts "late port: $count HB4xp67 buffers in front of $name"

write_db $::env(BAD_OUTPUT)
