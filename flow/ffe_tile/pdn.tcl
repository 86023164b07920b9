# ============================================================================
# pdn.tcl : tile power grid on M1, M2 and M5
# ============================================================================

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- grid
# The M5 straps are the block's supply pins. The top reaches them from its
# own M6 straps, so the tile uses no layer above M5.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins M5

add_pdn_stripe -grid tile_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile_grid -layer M5 \
  -width $::env(TILE_STRAP_WIDTH) -spacing $::env(TILE_STRAP_SPACING) \
  -pitch $::env(TILE_STRAP_PITCH) -offset $::env(TILE_STRAP_OFFSET)

add_pdn_connect -grid tile_grid -layers {M1 M2}
add_pdn_connect -grid tile_grid -layers {M2 M5}
