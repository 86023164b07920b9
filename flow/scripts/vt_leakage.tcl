# ============================================================================
# vt_leakage.tcl : cells by flavour, TT leakage or worst slack
# ============================================================================

foreach library $::env(LEAK_LIBS) {
  read_liberty $library
}
read_db $::env(LEAK_ODB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- cells
# Taps, fillers and decaps are not counted, nor are macros and tiles.
if {$::env(LEAK_KIND) eq "leakage"} {
  set counts [dict create R 0 L 0 SL 0]
  set blocks 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[$master getName] eq "ffe_tile"} { incr blocks }
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      error "vt_leakage: [$master getName] has no known flavour"
    }
    dict incr counts $flavour
  }
  dict for {flavour count} $counts {
    puts "vt_leakage: cells $flavour $count"
  }
  puts "vt_leakage: tiles $blocks"

  # The standard cells' leakage is the total less the macros': the tiles'
  # models carry none, but each capture SRAM's model carries 128.9 uW.
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  foreach group {Total Macro} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+\\S+" $text -> leakage($group)]} {
      error "vt_leakage: no $group line in report_power"
    }
  }
  puts "vt_leakage: macro_leakage_w $leakage(Macro)"
  puts "vt_leakage: leakage_w [expr {$leakage(Total) - $leakage(Macro)}]"
}

# ---------------------------------------------------------------- slack
# One mode and one corner in the session, as sign-off times them
if {$::env(LEAK_KIND) eq "timing"} {
  read_spef $::env(LEAK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(LEAK_SDC)
  set_propagated_clock [all_clocks]
  puts [format "vt_leakage: setup_ps %.2f" [sta::worst_slack -max]]
  puts [format "vt_leakage: hold_ps %.2f" [sta::worst_slack -min]]
}
