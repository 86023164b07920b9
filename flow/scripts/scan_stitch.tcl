# ============================================================================
# scan_stitch.tcl : stitch scan flops into chains by location
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# Chain count, first chain port, strip width and the buffer for a port that
# has none
set chain_count $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set strip_width [expr {round($::env(SCAN_STRIP_UM) * $units)}]
set port_buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]
if {$port_buffer eq "NULL"} { error "scan_stitch: master $::env(SCAN_PORT_BUFFER) is not loaded" }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_beside {inst term} {
  set pin [$term getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- collect flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
if {[llength $flops] < $chain_count} { error "scan_stitch: only [llength $flops] scan flops" }
set flops [lsort -integer -index 2 $flops]

set core_left [[$block getCoreArea] xMin]
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chain_count} {incr chain} {

  # -------------------------------------------------------------- order the band
  # Chain c takes the c-th horizontal band of flops and runs west to east in
  # vertical strips, up one strip and down the next, from scan_in[p] to
  # scan_out[p], where p counts on from the first chain port.
  set port [expr {$first_chain + $chain}]
  set first [expr {$chain * [llength $flops] / $chain_count}]
  set last [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set strip [expr {($x - $core_left) / $strip_width}]
    set height [expr {$strip % 2 == 0 ? $y : -$y}]
    lappend keyed [list $inst $strip $height]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set order [lmap item $keyed {lindex $item 0}]

  # -------------------------------------------------------------- chain input
  set in_term [$block findBTerm "scan_in\[$port\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$port"]
    $in_term connect $in_net
  }
  set loads {}
  foreach iterm [$in_net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set load_master [expr {[llength $loads] == 1 ? [[[[lindex $loads 0] getInst] getMaster] getName] : ""}]
  if {[regexp {^BUF} $load_master]} {
    set source_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  } elseif {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$port"]
    set source_net [odb::dbNet_create $block "scan_in_buffered_$port"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm Y] connect $source_net
    place_beside $buffer $in_term
  } else {
    set source_net $in_net
  }

  # -------------------------------------------------------------- link the flops
  foreach inst $order {
    [$inst findITerm SI] connect $source_net
    set output [$inst findITerm QN]
    set source_net [$output getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "[$inst getName]_scan_link"]
      $output connect $source_net
    }
    puts $chain_file "$port [$inst getName]"
  }

  # -------------------------------------------------------------- chain output
  # The RTL ties scan_out low. The tie is replaced by the last flop, and the
  # port keeps a buffer of its own.
  set out_term [$block findBTerm "scan_out\[$port\]"]
  set out_net [$out_term getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL"} { error "scan_stitch: scan_out\[$port\] has no driver" }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]

  if {[regexp {^BUF} $driver_master]} {
    set buffer_input [$driver_inst findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input connect $source_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie_inst [[lindex [$tie_net getITerms] 0] getInst]
      if {[regexp {^TIE} [[$tie_inst getMaster] getName]]} {
        odb::dbInst_destroy $tie_inst
        odb::dbNet_destroy $tie_net
      }
    }
  } elseif {[regexp {^TIE} $driver_master]} {
    odb::dbInst_destroy $driver_inst
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $out_net
    place_beside $buffer $out_term
  } else {
    error "scan_stitch: scan_out\[$port\] is driven by $driver_master, not by a tie"
  }

  puts "scan_stitch: chain $port has [llength $order] flops"
}

close $chain_file
