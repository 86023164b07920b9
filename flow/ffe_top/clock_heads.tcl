# =============================================================================
# clock_heads.tcl : ffe_top trunk heads, their arrivals and delay buffers
# =============================================================================

# The head above a register's clock pin: the input of the first trunk
# buffer or clock gate on the way up, or "" for a register that reaches
# neither
proc ffe_head_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    if {[regexp {^ICG} [[$cell getMaster] getName]]} { return [$cell findITerm CLK] }
    if {[string match clock_* [$cell getName]]} { return [$cell findITerm A] }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} { return "" }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# A head and the inputs of the trunk buffers and gates above it, nearest
# first
proc ffe_knobs_of {head} {
  set knobs [list $head]
  set net [$head getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {[regexp {^ICG} [[$cell getMaster] getName]]} {
      set pin [$cell findITerm CLK]
    } elseif {[string match clock_* [$cell getName]]} {
      set pin [$cell findITerm A]
    } else {
      break
    }
    lappend knobs $pin
    set net [$pin getNet]
  }
  return $knobs
}

# Mean arrival below each head at SS and FF (ps). A tile pin counts with the
# tile's insertion delay and an SRAM pin with its lead, so that both are
# balanced against the registers.
proc ffe_head_means {} {
  set block [ord::get_db_block]
  set times {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock ne "clk_core"} continue
    dict for {pin corners} $pins {
      set head [ffe_head_of [sta::sta_to_db_pin $pin]]
      if {$head eq ""} continue
      dict for {corner seconds} $corners {
        dict lappend times [list $head $corner] [expr {1e12 * $seconds}]
      }
    }
  }

  foreach pin [get_pins {u_tile*/clk_core u_capture/u_ram*/u_macro/clk}] {
    set head [ffe_head_of [sta::sta_to_db_pin $pin]]
    if {$head eq ""} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner seconds} $corners {
        if {[string match */clk_core [get_full_name $pin]]} {
          set offset [ffe_tile_insertion $corner]
        } else {
          set offset $::env(FFE_SRAM_LEAD_PS)
        }
        dict lappend times [list $head $corner] [expr {1e12 * $seconds + $offset}]
      }
    }
  }

  set means {}
  dict for {key values} $times {
    lassign $key head corner
    dict set means $head $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $head count [llength $values]
  }
  return $means
}

# A BUFx4 in front of an input pin, beside its cell
proc ffe_delay_buffer {iterm name} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set feed [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

# A delay buffer of the balance taken out, its loads joined to its input
proc ffe_remove_delay {iterm} {
  set buffer [$iterm getInst]
  set feed   [$iterm getNet]
  set out    [[$buffer findITerm Y] getNet]
  lappend ::ffe_joined_nets $feed
  foreach load [$out getITerms] {
    if {![$load isInputSignal]} continue
    $load disconnect
    $load connect $feed
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out
}

# The median of the heads' arrivals at SS (ps)
proc ffe_median_target {means} {
  set times [lsort -real [lmap {head corners} $means { dict get $corners slow }]]
  set count [llength $times]
  return [expr {([lindex $times [expr {($count - 1) / 2}]] + [lindex $times [expr {$count / 2}]]) / 2.0}]
}

# One round of the balance against a target at SS (ps). Every knob is
# chosen as high up the trunk as all heads below it lie on the same side of
# the target. An early knob gets a BUFx4, and a late one loses the delay
# buffer of the balance that is highest above it. Returns the number of
# buffers added and taken out.
proc ffe_balance_round {means target tolerance prefix} {
  set below {}
  foreach head [dict keys $means] {
    foreach knob [ffe_knobs_of $head] { dict lappend below $knob $head }
  }

  set early {}
  set late  {}
  dict for {head corners} $means {
    set time [dict get $corners slow]
    if {$time < $target - $tolerance} { lappend early $head }
    if {$time > $target + $tolerance} { lappend late $head }
  }

  set added {}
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
    dict set added $pick 1
  }

  set removed {}
  foreach head $late {
    set pick ""
    foreach knob [ffe_knobs_of $head] {
      set shared 1
      foreach other [dict get $below $knob] {
        if {$other ni $late} { set shared 0 }
      }
      if {!$shared} break
      if {[string match clock_branch_delay_* [[$knob getInst] getName]]} { set pick $knob }
    }
    if {$pick ne ""} { dict set removed $pick 1 }
  }

  foreach knob [dict keys $added] {
    ffe_delay_buffer $knob ${prefix}_[incr ::ffe_balance_count]
  }
  foreach knob [dict keys $removed] {
    ffe_remove_delay $knob
  }
  return [list [dict size $added] [dict size $removed] [llength $early] [llength $late]]
}
