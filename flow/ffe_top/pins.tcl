# =============================================================================
# pins.tcl : ffe_top pin placement by edge
# =============================================================================

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set die_height  [expr {[[$block getDieArea] yMax] / double($dbu)}]
set tile        [[ord::get_db] findMaster ffe_tile]
set tile_width  [expr {[$tile getWidth] / double($dbu)}]
set west_strip  $::env(FFE_WEST_STRIP)
set north_strip $::env(FFE_NORTH_STRIP)
set south_strip $::env(FFE_SOUTH_STRIP)
set channel     $::env(FFE_CHANNEL)

# Ports of one name, in bit order
proc ffe_bits {name} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}(\\\[\[0-9\]+\\\])?\$" [$term getName]]} {
      lappend found [$term getName]
    }
  }
  if {![llength $found]} {
    error "pins.tcl: ffe_top has no port $name"
  }
  return [lsort -dictionary $found]
}

# Pins spread evenly over a span of one edge
proc ffe_place_edge {edge names from to} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set width  [expr {[[$block getDieArea] xMax] / double($dbu)}]
  set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set step   [expr {($to - $from) / [llength $names]}]
  set index  0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west  { set layer M4; set size {0.240 0.024}; set location [list 0 $along] }
      east  { set layer M4; set size {0.240 0.024}; set location [list $width $along] }
      north { set layer M5; set size {0.024 0.240}; set location [list $along $height] }
      south { set layer M5; set size {0.024 0.240}; set location [list $along 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# =============================================================================
# West: samples from the ADC interface
# =============================================================================

# Samples 0 to 23 feed the north row of tiles, 24 to 47 the south row, so
# the bus runs north to south in bit order.
set tile_field_bottom $south_strip
set tile_field_top    [expr {$die_height - $north_strip}]

set samples   [lreverse [ffe_bits smp_data]]
set half      [expr {[llength $samples] / 2}]
set west_pins [concat [lrange $samples 0 $half-1] smp_valid [lrange $samples $half end]]
ffe_place_edge west $west_pins $tile_field_bottom $tile_field_top

# =============================================================================
# East: decisions to the FEC decoder
# =============================================================================

set decisions [lreverse [ffe_bits dec_data]]
set half      [expr {[llength $decisions] / 2}]
set east_pins [concat [lrange $decisions 0 $half-1] dec_valid [lrange $decisions $half end]]
ffe_place_edge east $east_pins $tile_field_bottom $tile_field_top

# =============================================================================
# North: control port, test and scan
# =============================================================================

# The pins sit over the control logic's area.
set write_channel [concat [ffe_bits s_axi_awaddr] s_axi_awvalid s_axi_awready \
                     [ffe_bits s_axi_wdata] [ffe_bits s_axi_wstrb] s_axi_wvalid s_axi_wready \
                     [ffe_bits s_axi_bresp] s_axi_bvalid s_axi_bready]
set read_channel  [concat [ffe_bits s_axi_araddr] s_axi_arvalid s_axi_arready \
                     [ffe_bits s_axi_rdata] [ffe_bits s_axi_rresp] s_axi_rvalid s_axi_rready]
set north_pins    [concat s_axi_aresetn $write_channel $read_channel test_mode scan_en \
                     [ffe_bits scan_in] [ffe_bits scan_out]]

set control_west $::env(FFE_CONTROL_WEST)
set control_east [expr {$control_west + $::env(FFE_CONTROL_AREA)}]
ffe_place_edge north $north_pins $control_west $control_east

# =============================================================================
# South: clocks and core reset
# =============================================================================

# The clock enters under the channel between tile columns 1 and 2 and runs
# north in it to the central channel.
set clock_x [expr {$west_strip + 2 * $tile_width + 1.5 * $channel}]
ffe_place_edge south {clk_cfg clk_core rst_core_n} [expr {$clock_x - 1.5}] [expr {$clock_x + 1.5}]
