# =============================================================================
# cts.tcl : ffe_top branch balance, scan order, budgets and repair
# =============================================================================

set block [ord::get_db_block]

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
# Branch balance
# =============================================================================

# The trunk ends in heads: the taps, the clock gates with one tree and the
# buffers of the tile and SRAM clock pins. The tree builder balances the
# registers below one head, but not the heads against each other, and a
# tile pin must lead the top's registers by the tile's own insertion delay.
# Each round, every head whose registers are clocked more than
# FFE_BRANCH_TOLERANCE_PS ahead of the latest head at SS gets a BUFx4,
# placed as high up the trunk as all the heads below that point are early,
# so that heads share their delay.
source [file join [file dirname [info script]] clock_report.tcl]

source [file join [file dirname [info script]] clock_heads.tcl]

# The target stays that of the first round. Taken afresh each round, it
# rose with every head that a buffer took past it.
set means  [ffe_head_means]
set target [tcl::mathfunc::max {*}[lmap {head corners} $means { dict get $corners slow }]]
set branch_buffers 0
for {set round 0} {$round < 16} {incr round} {
  set early {}
  dict for {head corners} $means {
    if {[dict get $corners slow] < $target - $::env(FFE_BRANCH_TOLERANCE_PS)} {
      lappend early $head
    }
  }
  if {![llength $early]} break

  set below {}
  foreach head [dict keys $means] {
    foreach knob [ffe_knobs_of $head] { dict lappend below $knob $head }
  }
  set chosen {}
  foreach head $early {
    set pick $head
    foreach knob [ffe_knobs_of $head] {
      set shared 1
      foreach other [dict get $below $knob] {
        if {$other ni $early} { set shared 0 }
      }
      if {!$shared} break
      set pick $knob
    }
    dict set chosen $pick 1
  }

  foreach knob [dict keys $chosen] {
    ffe_delay_buffer $knob clock_branch_delay_$branch_buffers
    incr branch_buffers
  }
  estimate_parasitics -placement
  set means [ffe_head_means]
  puts [format "cts: round %d, %d heads early, %d delay buffers, target %.1f ps" \
          $round [llength $early] [dict size $chosen] $target]
}

puts [format "cts: %d delay buffers in front of %d heads, target %.1f ps at SS" \
        $branch_buffers [dict size $means] $target]

set report [open $::env(REPORTS_DIR)/4_clock_heads.rpt w]
puts $report [format "%-64s %6s %8s %8s" head sinks "SS ps" "FF ps"]
dict for {head corners} $means {
  puts $report [format "%-64s %6d %8.1f %8.1f" [[$head getInst] getName] [dict get $corners count] \
                  [dict get $corners slow] [dict get $corners fast]]
}
close $report

# The delay buffers are legalized.
detailed_placement

# =============================================================================
# Scan chains by clock leaf
# =============================================================================

# The chains were stitched by location before the tree. With the tree built,
# each chain is ordered again so that flops on one leaf clock net follow
# each other, which takes most scan links out of the hold repair.
source [file join [file dirname [info script]] .. scripts scan_restitch.tcl]

# =============================================================================
# Control clock delay
# =============================================================================

# clk_core's registers are balanced against the tiles' insertion delay, so
# they are clocked later than the small clk_cfg tree. Buffers between the
# test-mode mux and the clk_cfg tree close that gap, to avoid a hold buffer
# chain on every path from the control port into the core. Both inputs of
# the mux are one buffer from their pins, so the same string serves the
# functional and the shift mode.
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

set cfg_target [expr {$core_mean - $::env(FFE_BRANCH_TOLERANCE_PS)}]
while {[mean_clock_arrival clk_cfg slow] < $cfg_target && $delays < 40} {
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

ffe_clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt

# With the chains stitched by location only, the scan links carried most of
# the hold repair, and with the stock cap of 20% the repair stopped at 5,855
# buffers (RSZ-0060). The cap stays at 40% now that they are ordered by leaf.
# The platform's *xp* pattern bars the kit's delay cells with every other
# weak cell. Hold repair may use them, because one delay cell does the work
# of a string of BUFx2 on the sample inputs.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# New clock and repair buffers join the supply nets.
global_connect
