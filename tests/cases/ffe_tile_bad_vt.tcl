# ============================================================================
# ffe_tile_bad_vt.tcl : placed tile with a third of its cells in SLVT
# ============================================================================
# Run by tests/checks.mk on a copy of the good placed tile (BAD_INPUT,
# written to BAD_OUTPUT). RVT cells move to their SLVT twins until a third
# of the cells are SLVT, so flow/scripts/vt_mix.py must fail on the tile.

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_} $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}

set swapped 0
foreach inst [$block getInsts] {
  if {3 * $slvt > $cells} break
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_R$} $name -> base] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
puts "bad vt: $swapped RVT cells swapped to SLVT, $slvt of $cells cells are SLVT"

write_db $::env(BAD_OUTPUT)
