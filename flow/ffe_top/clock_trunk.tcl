# =============================================================================
# clock_trunk.tcl : ffe_top clock trunk from the pin to tiles and taps
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set ::ffe_trunk_master  [[ord::get_db] findMaster $::env(FFE_TRUNK_BUFFER)]
set ::ffe_trunk_spacing $::env(FFE_TRUNK_SPACING)
set ::ffe_trunk_count   0

# Centre of an instance or pin box (um)
proc ffe_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# One buffer of the trunk, on the row site nearest a point (um). The rows
# stop short of the tiles and SRAMs, so a point over a macro moves out of
# it to the nearest side.
proc ffe_trunk_buffer {name x y} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master $::ffe_trunk_master
  set width  [$master getWidth]
  set left   [expr {round($x * $dbu - $width / 2.0)}]
  set low    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]

  set best ""
  foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    if {[$box dx] < $width} continue
    set row_left [expr {min(max($left, [$box xMin]), [$box xMax] - $width)}]
    set row_left [expr {[$box xMin] + round(($row_left - [$box xMin]) / double($site)) * $site}]
    set distance [expr {abs($row_left - $left) + abs([$box yMin] - $low)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_left [$box yMin]]
    }
  }

  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [lindex $best 1] [lindex $best 2]
  $inst setPlacementStatus PLACED
  return $inst
}

# Buffers along a path of points (um), at most FFE_TRUNK_SPACING apart, the
# last one on the final point. With start set, a first buffer stands on the
# first point. Returns the net that the last buffer drives.
proc ffe_trunk_path {name source points {start 0} {type CLOCK}} {
  set block [ord::get_db_block]
  set legs {}
  set length 0.0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    if {$x1 eq ""} break
    set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend legs [list $length $leg $x0 $y0 $x1 $y1]
    set length [expr {$length + $leg}]
  }
  set count [expr {max(1, int(ceil($length / $::ffe_trunk_spacing - 1e-6)))}]

  set stops {}
  if {$start} { lappend stops 0.0 }
  for {set index 1} {$index <= $count} {incr index} {
    lappend stops [expr {$length * $index / $count}]
  }
  if {$length == 0.0} { set stops [list 0.0] }

  set net $source
  set index 0
  foreach stop $stops {
    lassign [lrange $points 0 1] x y
    foreach leg $legs {
      lassign $leg offset size x0 y0 x1 y1
      if {$stop < $offset - 1e-6} break
      set part [expr {$size > 0 ? min(1.0, ($stop - $offset) / $size) : 1.0}]
      set x [expr {$x0 + ($x1 - $x0) * $part}]
      set y [expr {$y0 + ($y1 - $y0) * $part}]
    }
    set inst [ffe_trunk_buffer ${name}_$index $x $y]
    set out  [odb::dbNet_create $block ${name}_net_$index]
    $out setSigType $type
    if {$type eq "CLOCK"} { incr ::ffe_trunk_count }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set net $out
    incr index
  }
  return $net
}

# Sinks split in two at the median of their longer side until each part
# spans at most FFE_TAP_SPAN um. Each sink is {iterm x y}.
proc ffe_tap_groups {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $::env(FFE_TAP_SPAN)} {
    return [list $sinks]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [ffe_tap_groups [lrange $sorted 0 $half-1]] \
                 [ffe_tap_groups [lrange $sorted $half end]]]
}

# The sink nearest the centre of a group, which is a legal place for its tap
proc ffe_tap_point {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]
  set ranked {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend ranked [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $x $y]
  }
  return [lrange [lindex [lsort -real -index 0 $ranked] 0] 1 2]
}

# =============================================================================
# Clock gates in place
# =============================================================================

# The tree builder moves each clock gate to the centre of the pins that it
# drives. The gates are moved there first, so that their taps are built to
# where they will stand.
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} continue
  $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

# =============================================================================
# Sinks of clk_core
# =============================================================================

set clock_term [$block findBTerm clk_core]
set clock_net  [$clock_term getNet]
lassign [ffe_centre [[lindex [$clock_term getBPins] 0] getBBox]] pin_x pin_y

set tile_pins  {}
set sram_pins  {}
set test_pins  {}
set registers  {}
set gates      {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  lassign [ffe_centre [$inst getBBox]] x y
  if {[string match u_clk_rst/u_cfg_mux/* [$inst getName]]} {
    lappend test_pins $iterm
  } elseif {[$master getName] eq "ffe_tile"} {
    lassign [ffe_centre [$iterm getBBox]] x y
    lappend tile_pins [list $iterm $x $y]
  } elseif {[$master isBlock]} {
    lassign [ffe_centre [$iterm getBBox]] x y
    lappend sram_pins [list $iterm $x $y]
  } elseif {[regexp {^ICG} [$master getName]]} {
    lappend gates [list $iterm $x $y]
  } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend registers [list $iterm $x $y]
  } else {
    error "clock_trunk: [$inst getName] ([$master getName]) on clk_core is no register, gate, macro or mux"
  }
}
if {![llength $tile_pins] || ![llength $test_pins]} {
  error "clock_trunk: clk_core reaches [llength $tile_pins] tile pins and [llength $test_pins] mux pins"
}

# =============================================================================
# Floorplan
# =============================================================================

# The tile field and the central channel, found from the tiles. The clock
# runs north from its pin in the channel above it.
set field_west  1e9
set field_east  -1e9
set field_south 1e9
set field_north -1e9
set channel_y   0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ffe_tile"} continue
  set box [$inst getBBox]
  set field_west  [expr {min($field_west,  [$box xMin] / double($dbu))}]
  set field_east  [expr {max($field_east,  [$box xMax] / double($dbu))}]
  set field_south [expr {min($field_south, [$box yMin] / double($dbu))}]
  set field_north [expr {max($field_north, [$box yMax] / double($dbu))}]
}
foreach pin $tile_pins {
  set channel_y [expr {$channel_y + [lindex $pin 2] / [llength $tile_pins]}]
}
set channel_x $pin_x

set core_west  [expr {[$core xMin] / double($dbu)}]
set core_east  [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set row_height [expr {[$::ffe_trunk_master getHeight] / double($dbu)}]

# =============================================================================
# Trunk
# =============================================================================

# Root beside the pin, then north to the centre of the central channel
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} { $iterm disconnect }
}
set root_y [expr {$core_south + 2 * $row_height}]
set centre [ffe_trunk_path clock_trunk $clock_net \
              [list $channel_x $root_y $channel_x $channel_y] 1]

# =============================================================================
# Tile branch
# =============================================================================

# Each tile column gets a buffer on the channel between its two tiles' clock
# pins, and the columns on each side of the trunk are fed from a point
# halfway between them, so that every tile pin lies at the same depth and
# about the same wire length from the centre.
set columns {}
foreach pin [lsort -real -index 1 $tile_pins] {
  lassign $pin iterm x y
  if {[llength $columns] && abs($x - [lindex $columns end 0]) < 1.0} {
    lset columns end 1 [concat [lindex $columns end 1] [list $iterm]]
  } else {
    lappend columns [list $x [list $iterm]]
  }
}

set tiles_net [ffe_trunk_path clock_tiles $centre \
                 [list $channel_x $channel_y $channel_x $channel_y] 1]
foreach side {west east} {
  set side_columns {}
  foreach column $columns {
    if {($side eq "west") == ([lindex $column 0] < $channel_x)} { lappend side_columns $column }
  }
  if {![llength $side_columns]} continue
  set middle 0.0
  foreach column $side_columns {
    set middle [expr {$middle + [lindex $column 0] / [llength $side_columns]}]
  }
  set side_net [ffe_trunk_path clock_tiles_$side $tiles_net \
                  [list $channel_x $channel_y $middle $channel_y]]
  set index 0
  foreach column $side_columns {
    lassign $column x iterms
    set column_net [ffe_trunk_path clock_tiles_${side}_column_$index $side_net \
                      [list $middle $channel_y $x $channel_y]]
    foreach iterm $iterms { $iterm connect $column_net }
    incr index
  }
}

# =============================================================================
# SRAM branch
# =============================================================================

# The SRAMs hang on the trunk, not on a tree of the builder, which would
# balance them against the tiles. A tap in the middle of the SRAM row feeds
# a buffer beside each SRAM's clock pin. The SRAMs are clocked ahead of the
# registers by FFE_SRAM_LEAD_PS after the tree, because their inputs need
# 50 ps of hold at every corner.
if {[llength $sram_pins]} {
  set xs {}
  set ys {}
  foreach pin $sram_pins {
    lappend xs [lindex $pin 1]
    lappend ys [lindex $pin 2]
  }
  set row_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set row_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set sram_net [ffe_trunk_path clock_sram_row $centre \
                  [list $channel_x $channel_y $channel_x $row_y $row_x $row_y] 1]
  set index 0
  foreach pin $sram_pins {
    lassign $pin iterm x y
    set net [ffe_trunk_path clock_sram_$index $sram_net [list $row_x $row_y $x $row_y $x $y]]
    $iterm connect $net
    incr index
  }
}

# =============================================================================
# Register branches
# =============================================================================

# The top's registers are grouped by strip. Each strip has an entry point on
# the trunk's axes, and its registers are split into taps of at most
# FFE_TAP_SPAN um, each driven by a buffer placed among them, with the tree
# builder's tree below it.
proc ffe_region {x y west east north} {
  if {$y > $north} { return north }
  if {$x < $west}  { return west }
  if {$x > $east}  { return east }
  return field
}

set entries [dict create \
  west  [list [expr {($core_west + $field_west) / 2}] $channel_y] \
  east  [list [expr {($field_east + $core_east) / 2}] $channel_y] \
  north [list $channel_x [expr {($field_north + $core_north) / 2}]] \
  field [list $channel_x $channel_y]]

set members {}
foreach kind {registers gates} {
  foreach sink [set $kind] {
    set region [ffe_region {*}[lrange $sink 1 2] $field_west $field_east $field_north]
    dict lappend members [list $region $kind] $sink
  }
}

# Path from an entry point to a tap: along the strip first, then across
proc ffe_tap_route {region entry point} {
  lassign $entry entry_x entry_y
  lassign $point x y
  if {$region in {west east}} {
    return [list $entry_x $entry_y $entry_x $y $x $y]
  }
  return [list $entry_x $entry_y $x $entry_y $x $y]
}

# The field's few registers sit in the channels and the south strip, and
# their entry point is the centre.
set ::ffe_clock_nets {}
set taps 0
foreach region {west east north field} {
  if {![dict exists $members [list $region registers]]} continue
  set entry     [dict get $entries $region]
  set entry_net [ffe_trunk_path clock_$region $centre [list $channel_x $channel_y {*}$entry] 1]

  set index 0
  foreach group [ffe_tap_groups [dict get $members [list $region registers]]] {
    set point [ffe_tap_point $group]
    set net   [ffe_trunk_path clock_${region}_tap_$index $entry_net \
                 [ffe_tap_route $region $entry $point]]
    foreach sink $group { [lindex $sink 0] connect $net }
    if {[llength $group] > 1} { lappend ::ffe_clock_nets [$net getName] }
    puts [format "clock_trunk: %s tap %d, %d registers at (%.1f, %.1f)" \
            $region $index [llength $group] {*}$point]
    incr index
    incr taps
  }
}

# =============================================================================
# Clock gates
# =============================================================================

# A gated register is clocked a gate and a whole tree of the builder below
# the gate's clock pin, so the gates hang on trunk buffers of their own, on
# paths from the centre, with no tree between. The capture staging gate
# drives 384 registers across the die, and fed like a register tap its
# registers were clocked 260 ps after the free ones at SS.
set index 0
foreach region {west east north field} {
  if {![dict exists $members [list $region gates]]} continue
  set entry [dict get $entries $region]
  foreach group [ffe_tap_groups [dict get $members [list $region gates]]] {
    set point [ffe_tap_point $group]
    set route [ffe_tap_route $region $entry $point]
    if {$region ne "field"} { set route [concat [list $channel_x $channel_y] $route] }
    set net [ffe_trunk_path clock_gates_$index $centre $route 1]
    foreach sink $group { [lindex $sink 0] connect $net }
    puts [format "clock_trunk: %s gate tap %d, %d gates at (%.1f, %.1f)" \
            $region $index [llength $group] {*}$point]
    incr index
  }
}

# =============================================================================
# Gated branches
# =============================================================================

# Path between two points off the tiles: up or down first, then sideways,
# unless the sideways leg runs over a tile, and then through the central
# channel. Buffers over a tile end up in the channels beside it, and the
# branches of the staging gate that crossed tiles read up to 83 ps later
# with global-route parasitics than with placement ones.
proc ffe_channel_route {x0 y0 x1 y1 tiles channel} {
  set crossed 0
  foreach box $tiles {
    lassign $box left low right high
    if {$y1 > $low && $y1 < $high && max($x0, $x1) > $left && min($x0, $x1) < $right} {
      set crossed 1
    }
  }
  if {!$crossed} { return [list $x0 $y0 $x0 $y1 $x1 $y1] }
  return [list $x0 $y0 $x0 $channel $x1 $channel $x1 $y1]
}

set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ffe_tile"} continue
  set box [$inst getBBox]
  lappend tile_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                           [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# A gate whose registers lie further apart than a tap is split like the
# clock itself, with a buffer beside the gate and a trunk path to a tap for
# each group of its registers. The builder's one tree below the capture
# staging gate, whose registers stand in three groups across the die,
# spread them over 139 ps at SS.
set gated 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[ffe_centre [[$iterm getInst] getBBox]]]
    }
  }
  set groups [ffe_tap_groups $sinks]
  if {[llength $groups] < 2} {
    lappend ::ffe_clock_nets [$gated_net getName]
    continue
  }

  foreach sink $sinks { [lindex $sink 0] disconnect }
  lassign [ffe_centre [$inst getBBox]] gate_x gate_y
  set root [ffe_trunk_path clock_gated_$gated $gated_net [list $gate_x $gate_y $gate_x $gate_y] 1]
  set index 0
  foreach group $groups {
    lassign [ffe_tap_point $group] x y
    set net [ffe_trunk_path clock_gated_${gated}_tap_$index $root \
               [ffe_channel_route $gate_x $gate_y $x $y $tile_boxes $channel_y]]
    foreach sink $group { [lindex $sink 0] connect $net }
    if {[llength $group] > 1} { lappend ::ffe_clock_nets [$net getName] }
    incr index
  }
  puts "clock_trunk: [$inst getName] drives $index taps"
  incr gated
}

# =============================================================================
# Test-mode mux
# =============================================================================

# Each clock input of the mux gets a buffer of its own beside the mux,
# clk_core's straight from the pin, so that the cfg tree starts at the same
# time from either clock and its delay to clk_core's registers is set after
# the tree for both modes at once.
set mux_inst [[lindex $test_pins 0] getInst]
lassign [ffe_centre [$mux_inst getBBox]] mux_x mux_y

set test_net [ffe_trunk_path clock_test $clock_net [list $mux_x $mux_y $mux_x $mux_y] 1]
foreach iterm $test_pins { $iterm connect $test_net }

set cfg_net  [[$block findBTerm clk_cfg] getNet]
set cfg_pins {}
foreach iterm [$cfg_net getITerms] {
  if {[$iterm isInputSignal]} { lappend cfg_pins $iterm }
}
foreach iterm $cfg_pins { $iterm disconnect }
set cfg_tap [ffe_trunk_path clock_cfg $cfg_net [list $mux_x $mux_y $mux_x $mux_y] 1]
foreach iterm $cfg_pins { $iterm connect $cfg_tap }

# test_mode reaches the mux from the north edge, 350 um away. The flow
# gives a port under case analysis no buffer, and the bare net had 800 ps of
# slew at the mux after global routing, so it gets repeaters along the north
# strip and down the channel.
set mode_term [$block findBTerm test_mode]
set mode_net  [$mode_term getNet]
lassign [ffe_centre [[lindex [$mode_term getBPins] 0] getBBox]] mode_x mode_y
set mode_pins {}
foreach iterm [$mode_net getITerms] {
  if {[$iterm isInputSignal]} { lappend mode_pins $iterm }
}
foreach iterm $mode_pins { $iterm disconnect }
set strip_y  [expr {($field_north + $core_north) / 2}]
set mode_out [ffe_trunk_path test_mode_repeater $mode_net \
                [list $mode_x $core_north $mode_x $strip_y $mux_x $strip_y $mux_x $mux_y] 1 SIGNAL]
foreach iterm $mode_pins { $iterm connect $mode_out }

# The cfg registers stand in the control area of the north strip. Their
# tree starts at a buffer beside the mux and runs there on trunk buffers,
# up the channel and west along the strip. The builder moves the driver of
# a net that it is given to the centre of the net's sinks, and it moved the
# mux itself back to the control area when its output was listed.
foreach inst [$block getInsts] {
  if {![string match u_clk_rst/u_cfg_mux/* [$inst getName]]} continue
  set mux_out [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$mux_out getITerms] {
    if {[$iterm isInputSignal] && ![string match u_clk_rst/u_cfg_mux/* [[$iterm getInst] getName]]} {
      lappend loads [list $iterm {*}[ffe_centre [[$iterm getInst] getBBox]]]
    }
  }
  if {![llength $loads]} continue
  foreach load $loads { [lindex $load 0] disconnect }
  lassign [ffe_tap_point $loads] x y
  set cfg_tree [ffe_trunk_path clock_cfg_tree $mux_out [list $mux_x $mux_y $mux_x $y $x $y] 1]
  foreach load $loads { [lindex $load 0] connect $cfg_tree }
  lappend ::ffe_clock_nets [$cfg_tree getName]
}

# =============================================================================
# Nets for the tree builder
# =============================================================================

# The builder works below the taps only. Every clock gate's output or taps
# are listed, since a gate that is not listed keeps its unbuffered net.
set ::ffe_clock_nets [lsort -unique $::ffe_clock_nets]

# The builder splits its list at white space, so the names go as one string.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $::ffe_clock_nets " "]]]

puts [format "clock_trunk: %d buffers, %d tile pins, %d register taps, %d gates,\
  %d nets for the tree builder" $::ffe_trunk_count [llength $tile_pins] $taps \
  [llength $gates] [llength $::ffe_clock_nets]]
