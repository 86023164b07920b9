# =============================================================================
# pdn.tcl : ffe_top power grid to M9 with tile and SRAM grids
# =============================================================================

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# M6 pairs from the tile rows
# =============================================================================

# The drop analysis draws each tile's current at the middle of its M5
# supply pins, so a VSS and VDD pair of M6 straps crosses every tile on its
# centre line. Eight pitches between the two rows' centre lines give about
# 11.6 um. Nine would put a pair over the clock pins on the tile edges.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]

set tile_centres {}
set clock_pins   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ffe_tile"} continue
  set box [$inst getBBox]
  lappend tile_centres [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend clock_pins [$inst findITerm clk_core]
}
set tile_centres [lsort -unique -integer $tile_centres]
if {[llength $tile_centres] != 2} {
  error "pdn.tcl: expected two rows of tiles, found centre lines at $tile_centres"
}
lassign $tile_centres south_centre north_centre

set m6_width   0.288
set m6_spacing 0.072
set m6_pitch   [expr {round(($north_centre - $south_centre) / 8.0) / double($dbu)}]
set m6_first   [expr {$south_centre / double($dbu) - ($m6_width + $m6_spacing) / 2}]
set m6_offset  [expr {fmod($m6_first - [$core_box yMin] / double($dbu), $m6_pitch)}]
set m6_offset  [expr {round($m6_offset * $dbu) / double($dbu)}]

# The router reaches a tile clock pin from M6 above it, so a strap over the
# pin shorts to the clock net. Every pair keeps this clearance (um).
set clock_clearance 2.0
set m6_pair         [expr {2 * $m6_width + $m6_spacing}]
foreach pin $clock_pins {
  set box    [$pin getBBox]
  set low    [expr {[$box yMin] / double($dbu) - [$core_box yMin] / double($dbu) - $m6_offset}]
  set high   [expr {[$box yMax] / double($dbu) - [$core_box yMin] / double($dbu) - $m6_offset}]
  set phase  [expr {fmod($low, $m6_pitch) + ($low < 0 ? $m6_pitch : 0)}]
  set before [expr {$phase - ($m6_pair - $m6_width / 2)}]
  set after  [expr {$m6_pitch - $phase - ($high - $low) - $m6_width / 2}]
  if {min($before, $after) < $clock_clearance} {
    error "pdn.tcl: an M6 pair passes [format %.3f [expr {min($before, $after)}]] um from [[$pin getInst] getName]/clk_core"
  }
}

# =============================================================================
# Core grid
# =============================================================================

# Rails on M1 and M2, straps on M5 to M7 under a dense M8 and M9 mesh that
# the bumps feed. M5 stops at the tiles, which own M1 to M5, while M6 and
# above cross them. The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# M6 and M7 carry the sample, table and soft buses over the tiles and the
# clock, so their straps are narrow and sparse. M8 and M9 carry no signals
# and take the widest straps that the DRC deck allows at 1 um spacing, since
# the west strip lies 20 um from the nearest VSS bumps.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.40 -offset 0.300 -spacing 2.580
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset $m6_offset -spacing $m6_spacing
add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 10.8 -offset 2.428 -spacing 5.112
add_pdn_stripe -grid core -layer M8 -width 2.000 -pitch 6.00 -offset 2.000 -spacing 1.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -pitch 6.00 -offset 2.000 -spacing 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts the V6 cuts 34 nm apart and the DRC deck wants 45 nm, and the
# default V8 arrays fail the GDS check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Tile grid
# =============================================================================

# The tile's supply pins are M5 straps, joined to the M6 straps above.
define_pdn_grid -name tile -macro -cells ffe_tile -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid tile -layers {M5 M6}

# =============================================================================
# SRAM grid
# =============================================================================

# The SRAM's supply pins are M4 rails, joined to the core M5 straps that
# pass over it.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
