# ============================================================================
# ffe_tile_bad_scan_gate.tcl : placed tile whose clock gate ignores scan_en
# ============================================================================
# Run by tests/checks.mk on a copy of the good placed tile (BAD_INPUT,
# written to BAD_OUTPUT). The SE pin of the table clock gate is tied low, so
# the table flops hold in shift mode and tests/scan/run_scan.sh must fail on
# the result while its chains still trace.

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

set gate ""
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} { error "bad scan gate: the tile has no clock gate" }

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] bad_scan_gate_tie]
set low [odb::dbNet_create $block bad_scan_gate_low]
[$tie findITerm L] connect $low
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $low
puts "bad scan gate: SE of [$gate getName] tied low"

write_db $::env(BAD_OUTPUT)
