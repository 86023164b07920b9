# ============================================================================
# pins.tcl : tile pins by edge, found by port name
# ============================================================================

proc bus_bits {pattern} {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  return [lsort -command {apply {{a b} {
    regexp {\[(\d+)\]$} $a -> index_a
    regexp {\[(\d+)\]$} $b -> index_b
    expr {$index_a - $index_b}
  }}} $names]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]

# ---------------------------------------------------------------- west edge
# Inputs from south to north. The scan inputs take the two ends, so that
# chain 0 starts in the south half and chain 1 in the north half.
set west_pins [list {scan_in[0]} scan_en rst_core_n smp_valid]
lappend west_pins {*}[bus_bits {smp_data[*]}]
lappend west_pins tbl_load
lappend west_pins {*}[bus_bits {tbl_data[*]}]
lappend west_pins {*}[bus_bits {slot_sel[*]}]
lappend west_pins soft_load
lappend west_pins {*}[bus_bits {thr_data[*]}]
lappend west_pins {scan_in[1]}

# Three M4 tracks (0.144 um) apart, centred on the edge
set m4_pitch 0.048
set m4_offset 0.012
set west_pitch [expr {3 * $m4_pitch}]
set west_span [expr {([llength $west_pins] - 1) * $west_pitch}]
set west_track [expr {round(($die_height - $west_span) / 2 / $m4_pitch)}]
set west_start [expr {$m4_offset + $west_track * $m4_pitch}]

set y $west_start
foreach pin $west_pins {
  place_pin -pin_name $pin -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}

# ---------------------------------------------------------------- east edge
set east_pins [list {scan_out[0]} dec_valid]
lappend east_pins {*}[bus_bits {dec_data[*]}]
lappend east_pins {*}[bus_bits {soft_dec[*]}]
lappend east_pins {*}[bus_bits {soft_data[*]}]
lappend east_pins {scan_out[1]}

# About 1 um apart, since only 31 pins share this edge
set east_pitch [expr {21 * $m4_pitch}]
set east_span [expr {([llength $east_pins] - 1) * $east_pitch}]
set east_track [expr {round(($die_height - $east_span) / 2 / $m4_pitch)}]
set east_start [expr {$m4_offset + $east_track * $m4_pitch}]

set y $east_start
foreach pin $east_pins {
  place_pin -pin_name $pin -layer M4 -location [list $die_width $y] -pin_size {0.192 0.024} -force_to_die_boundary
  set y [expr {$y + $east_pitch}]
}

# ---------------------------------------------------------------- south edge
# clk_core sits on M5 in the middle of a gap between two supply strap pairs,
# so that it keeps a free M5 track into the core. The strap settings are
# shared with the grid script through config.mk, and pdngen centres the first
# strap of a pair on the offset.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set strap_pitch $::env(TILE_STRAP_PITCH)
set strap_offset $::env(TILE_STRAP_OFFSET)
set strap_pair [expr {2 * $::env(TILE_STRAP_WIDTH) + $::env(TILE_STRAP_SPACING)}]

set middle_pair [expr {floor(($die_width / 2 - $core_left - $strap_offset) / $strap_pitch)}]
set pair_left [expr {$core_left + $strap_offset - $::env(TILE_STRAP_WIDTH) / 2 + $middle_pair * $strap_pitch}]
set gap_centre [expr {$pair_left + ($strap_pair + $strap_pitch) / 2}]
set m5_pitch 0.048
set m5_offset 0.012
set clock_x [expr {$m5_offset + round(($gap_centre - $m5_offset) / $m5_pitch) * $m5_pitch}]

place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.192} -force_to_die_boundary
