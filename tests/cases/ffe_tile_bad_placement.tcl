# ============================================================================
# ffe_tile_bad_placement.tcl : placed tile with a moved pin and a plain flop
# ============================================================================
# Run by the Makefile on a copy of the good placed tile (BAD_INPUT, written
# to BAD_OUTPUT). tests/check_floorplan.py must fail on the result: dec_valid
# moves to the west edge, and one scan flop becomes a plain DFFHQNx1, which
# also breaks its chain.

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

# ---------------------------------------------------------------- moved pin
place_pin -pin_name dec_valid -layer M4 -location {0 10} -pin_size {0.192 0.024} -force_to_die_boundary

# ---------------------------------------------------------------- plain flop
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_$flavour] $name]
    [$plain findITerm CLK] connect $clock
    [$plain findITerm D] connect $data
    [$plain findITerm QN] connect $output
    $plain setLocation {*}$location
    $plain setPlacementStatus PLACED
    puts "bad placement: $name is now a DFFHQNx1"
    break
  }
}

write_db $::env(BAD_OUTPUT)
