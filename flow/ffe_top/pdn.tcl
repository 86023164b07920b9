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
# Core grid
# =============================================================================

# Rails on M1 and M2, straps on M5 to M7 under a dense M8 and M9 mesh that
# the bumps feed. M5 stops at the tiles, which own M1 to M5, while M6 and
# above cross them. The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# M6 is the only horizontal layer over the tiles for the sample, table and
# threshold buses, so its straps are kept sparse.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.40 -offset 0.300 -spacing 2.580
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 0.513 -spacing 5.112
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.428 -spacing 4.856
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 8.00 -offset 2.000 -spacing 2.400
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 8.00 -offset 2.000 -spacing 2.400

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
