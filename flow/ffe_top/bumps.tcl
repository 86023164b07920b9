# =============================================================================
# bumps.tcl : ffe_top bump sites as power sources for sign-off
# =============================================================================

read_db $::env(FFE_TOP_DB)

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set die_width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Each rail has a bump every 40 um both ways, and the VSS bumps sit at the
# centres of the VDD squares. A bump is modelled as the points where its
# net's M9 and M8 straps cross under a 16 um pad.
set bump_pitch 40.0
set pad_size   16.0
set step       [expr {$bump_pitch / 2}]
set columns    [expr {int(($die_width - $pad_size) / $step) + 1}]
set rows       [expr {int(($die_height - $pad_size) / $step) + 1}]
set first_x    [expr {($die_width - ($columns - 1) * $step) / 2}]
set first_y    [expr {($die_height - ($rows - 1) * $step) / 2}]

# Strap boxes of one net on one layer, in um
proc ffe_straps {net_name layer_name} {
  set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $boxes
}

set output [open $::env(FFE_TOP_SOURCES) w]
puts $output "# ffe_top bump sites, written by flow/ffe_top/bumps.tcl from [file tail $::env(FFE_TOP_DB)]."
puts $output "# Paste under \[power\] in the sign-off configuration."

foreach net {VDD VSS} parity {0 1} {
  set verticals   [ffe_straps $net M9]
  set horizontals [ffe_straps $net M8]
  set points {}
  set bumps  0
  for {set column $parity} {$column < $columns} {incr column 2} {
    for {set row $parity} {$row < $rows} {incr row 2} {
      set center_x [expr {$first_x + $column * $step}]
      set center_y [expr {$first_y + $row * $step}]
      set pad_west  [expr {$center_x - $pad_size / 2}]
      set pad_east  [expr {$center_x + $pad_size / 2}]
      set pad_south [expr {$center_y - $pad_size / 2}]
      set pad_north [expr {$center_y + $pad_size / 2}]
      incr bumps
      foreach vertical $verticals {
        lassign $vertical x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        if {$x < $pad_west || $x > $pad_east} continue
        foreach horizontal $horizontals {
          lassign $horizontal hx1 hy1 hx2 hy2
          set y [expr {($hy1 + $hy2) / 2}]
          if {$y < $pad_south || $y > $pad_north || $y < $y1 || $y > $y2 || $x < $hx1 || $x > $hx2} continue
          lappend points [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "bumps.tcl: no $net strap crossing under any pad"
  }
  puts $output "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "$net: $bumps bumps, [llength $points] source points"
}
close $output
