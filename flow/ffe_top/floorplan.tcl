# =============================================================================
# floorplan.tcl : ffe_top tile and SRAM placement, channel blockages
# =============================================================================

set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set die_width    [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height   [expr {[[$block getDieArea] yMax] / double($dbu)}]
set west_strip   $::env(FFE_WEST_STRIP)
set north_strip  $::env(FFE_NORTH_STRIP)
set south_strip  $::env(FFE_SOUTH_STRIP)
set channel      $::env(FFE_CHANNEL)
set core_margin  $::env(FFE_CORE_MARGIN)
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Instances of one master, numbered in the order of their names
proc ffe_instances {master count} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "floorplan.tcl: expected $count instances of $master, found [llength $names]"
  }
  set numbered {}
  foreach name [lsort -dictionary $names] {
    dict set numbered [dict size $numbered] $name
  }
  return $numbered
}

# =============================================================================
# Tiles
# =============================================================================

# Two rows of four, tile 0 in the north-west corner. The south row is
# mirrored so that every tile's clock pin faces the central channel.
set tile_master [[ord::get_db] findMaster ffe_tile]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set south_row_y $south_strip
set north_row_y [expr {$south_strip + $tile_height + $channel}]

dict for {index name} [ffe_instances ffe_tile 8] {
  set column [expr {$index % 4}]
  set x      [expr {$west_strip + $column * ($tile_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $x $north_row_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $south_row_y] -orientation MX
  }
}

# =============================================================================
# Capture SRAMs
# =============================================================================

# Six in a row in the north strip, flush east, SRAM m holding symbols 8m to
# 8m+7. Each pair is mirrored so that its pin edges face a shared channel,
# and the pairs stand back to back.
set sram_master  [[ord::get_db] findMaster fakeram_256x64]
set sram_width   [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height  [expr {[$sram_master getHeight] / double($dbu)}]
set pair_channel $::env(FFE_SRAM_CHANNEL)
set pair_width   [expr {2 * $sram_width + $pair_channel}]
set sram_east    [expr {$die_width - $core_margin - $halo_x}]
set sram_west    [expr {$sram_east - 3 * $pair_width}]
set sram_y       [expr {$die_height - $north_strip + ($north_strip - $sram_height) / 2}]

dict for {index name} [ffe_instances fakeram_256x64 6] {
  set pair [expr {$index / 2}]
  set x    [expr {$sram_west + $pair * $pair_width}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $sram_y] -orientation MY
  } else {
    set x [expr {$x + $sram_width + $pair_channel}]
    place_macro -macro_name $name -location [list $x $sram_y] -orientation R0
  }
}

# =============================================================================
# Channel blockages
# =============================================================================

# Soft blockages keep logic out of the channels between tiles, while
# repeaters and clock buffers may still be legalized there.
set field_west   $west_strip
set field_east   [expr {$west_strip + 4 * $tile_width + 3 * $channel}]
set field_bottom $south_strip
set field_top    [expr {$south_strip + 2 * $tile_height + $channel}]

for {set column 1} {$column < 4} {incr column} {
  set channel_east [expr {$west_strip + $column * ($tile_width + $channel)}]
  set channel_west [expr {$channel_east - $channel}]
  create_blockage -soft -region [list $channel_west $field_bottom $channel_east $field_top]
}

set central_bottom [expr {$south_strip + $tile_height}]
set central_top    [expr {$central_bottom + $channel}]
create_blockage -soft -region [list $field_west $central_bottom $field_east $central_top]

# =============================================================================
# North strip blockage
# =============================================================================

# The control port, the csr and the capture control keep an area of their
# own in the north strip, and the rest of the strip beside the SRAM row is
# blocked. Left open, it draws the adaptation unit out of the west strip and
# funnels the table broadcast and the soft outputs into one channel.
set north_bottom [expr {$die_height - $north_strip}]
set north_top    [expr {$die_height - $core_margin}]
set control_west $::env(FFE_CONTROL_WEST)
set control_east [expr {$control_west + $::env(FFE_CONTROL_AREA)}]
if {$control_west > $core_margin} {
  create_blockage -soft -region [list $core_margin $north_bottom $control_west $north_top]
}
if {$control_east < $sram_west - $halo_x} {
  create_blockage -soft -region [list $control_east $north_bottom [expr {$sram_west - $halo_x}] $north_top]
}
