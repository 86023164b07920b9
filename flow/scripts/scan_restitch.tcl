# ============================================================================
# scan_restitch.tcl : order each scan chain by clock leaf once the tree is built
# ============================================================================

# scan_stitch.tcl stitches by location before the tree exists, so neighbours
# in a chain often hang on different branches of the tree, and every such
# link needs hold buffers. This script keeps each chain's flops, ports and
# buffers, and only changes the order: the flops that share a leaf clock net
# stay together, the leaf groups follow in the order of their mean position
# in the chain as stitched, and inside a group the stitched order stands.
# Links between flops of one leaf carry no skew. It reads the stitch's
# REPORTS_DIR/scan_chains.txt (lines "PORT FLOP", in chain order), which it
# leaves as it is, so that the step can run again on the same placement,
# and writes the new order to REPORTS_DIR/scan_chains_cts.txt.

set block [ord::get_db_block]
set chain_path $::env(REPORTS_DIR)/scan_chains.txt

# ---------------------------------------------------------------- read chains
set chains {}
set file [open $chain_path]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^(\d+) (\S+)$} $line -> port name]} {
    error "scan_restitch: unreadable line in $chain_path: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "scan_restitch: $name of chain $port is not in the database" }
  dict lappend chains $port $inst
}
close $file
if {[dict size $chains] == 0} { error "scan_restitch: $chain_path lists no chain" }

# ---------------------------------------------------------------- reorder
set out [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
set links_before 0
set links_after  0

dict for {port flops} $chains {
  # The chain's input: the net on the first flop's SI pin.
  set source_net [[[lindex $flops 0] findITerm SI] getNet]
  if {$source_net eq "NULL"} { error "scan_restitch: chain $port has no input net" }

  # The chain's output: the buffer that drives scan_out[port].
  set out_term [$block findBTerm "scan_out\[$port\]"]
  set out_driver [[$out_term getNet] getFirstOutput]
  if {$out_driver eq "NULL"} { error "scan_restitch: scan_out\[$port\] has no driver" }
  set out_input [[$out_driver getInst] findITerm A]
  if {$out_input eq "NULL"} { error "scan_restitch: scan_out\[$port\] is not driven by a buffer" }

  # Leaf groups, ranked by the mean index of their flops
  set groups {}
  set index 0
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} { error "scan_restitch: [$inst getName] has no clock net" }
    dict lappend groups [$leaf getName] [list $index $inst]
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set sum 0
    foreach member $members { incr sum [lindex $member 0] }
    lappend ranked [list [expr {double($sum) / [llength $members]}] $leaf]
  }
  set order {}
  foreach item [lsort -real -index 0 $ranked] {
    foreach member [dict get $groups [lindex $item 1]] { lappend order [lindex $member 1] }
  }

  # Links that join two leaves, before and after
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr links_before }
    set previous $leaf
  }
  set previous ""
  foreach inst $order {
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} { incr links_after }
    set previous $leaf
  }

  # Reconnect: SI of each flop from the QN of the one before it
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $source_net
    set source_net [[$inst findITerm QN] getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "[$inst getName]_scan_link"]
      [$inst findITerm QN] connect $source_net
    }
    puts $out "$port [$inst getName]"
  }
  $out_input disconnect
  $out_input connect $source_net
}
close $out

# Every flop's QN still drives one SI pin or the output buffer, so no link
# net is left without a load.
puts "scan_restitch: [dict size $chains] chains, links between clock leaves\
  $links_before before and $links_after after"
