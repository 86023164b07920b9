# ============================================================================
# write_netlist.tcl : placed database as a netlist and estimated SPEF
# ============================================================================

read_db $::env(NETLIST_ODB)

# Taps, fillers and decaps have no function and no model.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# ---------------------------------------------------------------- estimated parasitics
# Flat timing before routing reads these in place of extracted SPEF.
if {[info exists ::env(NETLIST_SPEF)]} {
  foreach library $::env(NETLIST_LIBS) {
    read_liberty $library
  }
  source $::env(NETLIST_RC)
  estimate_parasitics -placement -spef_file $::env(NETLIST_SPEF)
}
