# =============================================================================
# cts.tcl : ffe_top SRAM clocks, port budgets and repair after the tree
# =============================================================================

set block [ord::get_db_block]

# =============================================================================
# SRAM clocks on the register tree
# =============================================================================

# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# branch of the nearest ungated flop FFE_SRAM_CLOCK_LEVELS buffers above that
# flop's leaf. Its pins need 50 ps of hold at every corner, and an early
# clock meets that without delay buffers on its inputs. Hung on a branch
# directly, four SRAMs loaded it so much that they were clocked 200 ps after
# the flops.
proc ffe_distance {iterm inst} {
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  return [expr {abs([$pin xMin] - [$box xMin]) + abs([$pin yMin] - [$box yMin])}]
}

set sram_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index       0

foreach iterm $::ffe_sram_clocks {
  set nearest ""
  foreach flop $::ffe_free_flops {
    set distance [ffe_distance $iterm $flop]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best    $distance
    }
  }
  set net [[$nearest findITerm CLK] getNet]

  for {set level 0} {$level < $::env(FFE_SRAM_CLOCK_LEVELS)} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set buffer [$driver getInst]
    if {![regexp {^BUF} [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm A] getNet]
  }

  set sram   [$iterm getInst]
  set buffer [odb::dbInst_create $block $sram_master "sram_clock_buffer_$index"]
  set leaf   [odb::dbNet_create $block "sram_clock_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf

  set pin [$iterm getBBox]
  $buffer setLocation [$pin xMin] [expr {[[$sram getBBox] yMin] - 2 * [$sram_master getHeight]}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$sram getName] clocked by [$buffer getName] from [$net getName],\
    $level levels above [$nearest getName]"
  incr index
}

# The new buffers are legalized beside the SRAMs.
detailed_placement

# =============================================================================
# Scan chains by clock leaf
# =============================================================================

# The chains were stitched by location before the tree. With the tree built,
# each chain is ordered again so that flops on one leaf clock net follow
# each other, which takes most scan links out of the hold repair.
source [file join [file dirname [info script]] .. scripts scan_restitch.tcl]

# =============================================================================
# Clock arrivals
# =============================================================================

# The helpers of /opt/signoff/sdc.tcl measure each register's clock arrival
# on the built tree, with wires estimated from placement.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# =============================================================================
# Gated branches
# =============================================================================

# The tree builder does not balance a clock gate's branch against the free
# branches. The capture staging gate drives flops across the whole die from
# the centre, and its registers were clocked 80 ps ahead of clk_core's mean
# at SS. Each gate whose registers' mean arrival lies more than
# FFE_GATE_EARLY_PS ahead of the mean of clk_core's ungated registers gets
# buffers in front of its clock pin, one a round, until it does not. The
# ungated registers are the reference, since delaying a gate moves the mean
# of all registers.

# Clock pin of the gate that drives a register's clock, or "" for a register
# on the free tree
proc ffe_gate_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    if {[regexp {^ICG} [[$cell getMaster] getName]]} { return [$cell findITerm CLK] }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} { return "" }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc ffe_gate_means {} {
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk_core"} continue
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set gate [ffe_gate_of [sta::sta_to_db_inst [$pin instance]]]
      if {$gate eq ""} { set gate free }
      dict lappend sums $gate [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  return [dict map {gate times} $sums { expr {[tcl::mathop::+ {*}$times] / [llength $times]} }]
}

set gate_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set gate_buffers 0
for {set round 0} {$round < 12} {incr round} {
  set means     [ffe_gate_means]
  set core_mean [dict get $means free]
  set early {}
  dict for {gate mean} $means {
    if {$gate eq "free"} continue
    if {$mean < $core_mean - $::env(FFE_GATE_EARLY_PS)} { lappend early $gate $mean }
  }
  if {![llength $early]} break
  foreach {gate mean} $early {
    set cell   [$gate getInst]
    set buffer [odb::dbInst_create $block $gate_master "clock_gate_delay_$gate_buffers"]
    set net    [odb::dbNet_create $block "clock_gate_delay_net_$gate_buffers"]
    $net setSigType CLOCK
    set feed [$gate getNet]
    $gate disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $gate connect $net
    $buffer setLocation {*}[$cell getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "cts: round %d, %s at %.1f ps against %.1f ps, buffer %s" \
            $round [$cell getName] $mean $core_mean [$buffer getName]]
    incr gate_buffers
  }
  estimate_parasitics -placement
}
puts "cts: $gate_buffers delay buffers in front of clock gates"

# =============================================================================
# Control clock delay
# =============================================================================

# clk_core's registers are balanced against the tiles' insertion delay, so
# they are clocked about 300 ps later than the small clk_cfg tree. Buffers
# between the test-mode mux and the clk_cfg tree close that gap, to avoid a
# hold buffer chain on every path from the control port into the core.
set mux ""
foreach inst [$block getInsts] {
  if {[string match u_clk_rst/u_cfg_mux/* [$inst getName]] && [regexp {^AO} [[$inst getMaster] getName]]} {
    set mux $inst
  }
}
set root_net     [[$mux findITerm Y] getNet]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set core_mean    [mean_clock_arrival clk_core slow]
set delays       0

while {[mean_clock_arrival clk_cfg slow] < $core_mean - 10 && $delays < 40} {
  set buffer [odb::dbInst_create $block $delay_master "clk_cfg_delay_$delays"]
  set net    [odb::dbNet_create $block "clk_cfg_delay_net_$delays"]
  $net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$mux getLocation]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  incr delays
}
puts [format "cts: %d delay buffers on clk_cfg, mean arrival %.1f ps against %.1f ps" \
        $delays [mean_clock_arrival clk_cfg slow] $core_mean]

# =============================================================================
# Port budgets and repair
# =============================================================================

# With the tree built, the SDC counts port delays from the registers' mean
# clock arrival. ORFS has dropped SDC_FILE by this stage, hence FFE_TOP_SDC.
read_sdc $::env(FFE_TOP_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]
ffe_clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt

# With the chains stitched by location only, the scan links carried most of
# the hold repair, and with the stock cap of 20% the repair stopped at 5,855
# buffers (RSZ-0060). The cap stays at 40% now that they are ordered by leaf.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# New clock and repair buffers join the supply nets.
global_connect
