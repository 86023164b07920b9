# ============================================================================
# flat_load.tcl : ffe_top and its tiles linked flat in sta
# ============================================================================
# Sourced by flat_timing.tcl and hier_compare.tcl, which define flat_fail.

# sta links a tile copy whose ports differ from the top's nets with only a
# warning, and reads SPEF that misses the netlist the same way. The logs of
# both steps are searched for such warnings, because the run would then time
# wrong paths.
proc mismatches {log} {
  set file [open $log]
  set count [regexp -all -line {^Warning.*(does not match|not found|not connected)} [read $file]]
  close $file
  return $count
}

# ---------------------------------------------------------------- inputs
foreach name {FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF FLAT_TILE_SPEF
              FLAT_SDC FLAT_REPORT} {
  if {![info exists ::env($name)]} { flat_fail "$name is not set" }
}
set corner $::env(FLAT_CORNER)
if {$corner ni {slow fast}} { flat_fail "FLAT_CORNER is $corner, not slow or fast" }
foreach file [list {*}$::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) $::env(FLAT_SDC)] {
  if {![file exists $file]} { flat_fail "$file is missing" }
}

# ============================================================================
# Design
# ============================================================================

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

set link_log $::env(FLAT_REPORT).link
log_begin $link_log
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
set linked [expr {![catch {link_design ffe_top} message]}]
log_end
if {!$linked} { flat_fail "link: $message" }
if {[mismatches $link_log]} {
  flat_fail "[mismatches $link_log] tile connections do not match the tile netlist, see $link_log"
}

# Every tile copy must link to the tile netlist, not stand as a black box.
set package [open rtl/ffe_pkg.sv]
regexp {localparam\s+int\s+TILES\s*=\s*(\d+)} [read $package] -> tile_count
close $package

set tiles [get_cells -quiet -filter "ref_name == ffe_tile" *]
if {[llength $tiles] != $tile_count} {
  flat_fail "[llength $tiles] copies of ffe_tile in the top netlist for TILES = $tile_count"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    flat_fail "[get_full_name $tile] did not link to the tile netlist"
  }
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

set spef_log $::env(FLAT_REPORT).spef
log_begin $spef_log
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
log_end
if {[mismatches $spef_log]} {
  flat_fail "[mismatches $spef_log] SPEF entries do not match the netlists, see $spef_log"
}

# Functional mode as sign-off reads it, with scan_en held at 0. Before the
# clock tree the clocks stay ideal; with the tree built, the SDC's port
# budgets count from the registers' mean arrival over the parasitics above.
set propagated [expr {[info exists ::env(FLAT_PROPAGATED)] && $::env(FLAT_PROPAGATED)}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

