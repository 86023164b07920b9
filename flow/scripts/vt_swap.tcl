# ============================================================================
# vt_swap.tcl : leakage recovery by Vt swap on a routed database
# ============================================================================

# ---------------------------------------------------------------- inputs
# The routed wires stay as they are, so the frozen build's SPEF holds for
# every swap. It is read for each corner, because one read leaves the fast
# corner's hold a few ps off sign-off's.
set corners $::env(ECO_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(ECO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Port budgets are taken against a reference register's clock pin, which
# the SDC's at_mean_arrival chooses (-reference_pin). A swapped register on
# that pin's leaf moves its arrival, and with it the slack of every port
# path of that clock.
set reference_pins {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lappend reference_pins [get_full_name $::clock_arrival::chosen($key)]
  }
}

set label        $::env(ECO_LABEL)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set refused_file [open $::env(ECO_REFUSED_OUT) w]

# ---------------------------------------------------------------- procedures
proc twin {master flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" name
  return $name
}

proc find_cell {name} {
  set inst [sta::find_instance $name]
  if {$inst eq "NULL"} { error "vt_swap: no instance $name" }
  return $inst
}

proc refuse {inst master reason} {
  global refused_file label
  puts $refused_file [join [list [get_full_name $inst] $master "$label: $reason"] "\t"]
}

# Worst slack of every path through the cell, over the loaded corners. The
# clock pins are left out, since the tree is not touched.
proc cell_slack {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} continue
    foreach {side property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && $slack < [set $side]} { set $side $slack }
    }
  }
  return [list $setup $hold]
}

proc latest_arrival {pins} {
  set latest ""
  foreach pin $pins {
    foreach property {arrival_max_rise arrival_max_fall} {
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
  }
  return $latest
}

# Output arrival less the arrival that launches it: the clock pin of a
# register, the latest input of a gate
proc stage_delay {inst} {
  set outputs {}
  set inputs {}
  set clocks {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {[sta::is_clock $pin]} {
      lappend clocks $pin
    } else {
      lappend inputs $pin
    }
  }
  set out [latest_arrival $outputs]
  set in [latest_arrival [expr {[llength $clocks] ? $clocks : $inputs}]]
  if {$out eq ""} { return "" }
  if {$in eq ""} { set in 0.0 }
  return [expr {$out - $in}]
}

# Endpoints under a margin, with their slack, worst over the loaded corners
proc tight_endpoints {side margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max $margin \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $found $name] || $slack < [dict get $found $name]} {
      dict set found $name $slack
    }
  }
  return $found
}

proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

# Swapped cells among those of the given pins, else among the loads on
# their nets, whose input capacitance changed. The launching and capturing
# registers' clock pins are among the pins, so that a register on the same
# leaf counts. A port path with none near looks at the leaves of the port
# budgets' reference pins.
proc swaps_near {pins} {
  global swapped
  set found {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if {[dict exists $swapped $name]} { dict set found $name 1 }
  }
  if {[dict size $found] == 0} {
    foreach pin $pins {
      if {[$pin net] eq "NULL"} continue
      foreach other [get_pins -of_objects [$pin net]] {
        set name [get_full_name [$other instance]]
        if {[dict exists $swapped $name]} { dict set found $name 1 }
      }
    }
  }
  return [dict keys $found]
}

# Worst slack at one corner, from the worst path
proc worst_slack {side corner} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# ---------------------------------------------------------------- frozen state
sta::worst_slack_cmd max
set setup_before [tight_endpoints max $setup_margin]
set hold_before  [tight_endpoints min $hold_margin]
set electrical_before [electrical_violators]
set report_before {}
foreach corner $corners {
  lappend report_before [format "%s: %s setup %.1f ps, hold %.1f ps" $label $corner \
    [worst_slack max $corner] [worst_slack min $corner]]
}

# ---------------------------------------------------------------- earlier swaps
# {instance {frozen master, new master}}
set swapped {}
if {[info exists ::env(ECO_SWAPS_IN)]} {
  set channel [open $::env(ECO_SWAPS_IN)]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} continue
    lassign [split $line "\t"] name master target
    set inst [find_cell $name]
    if {[get_property $inst ref_name] ne $master} {
      error "vt_swap: $name is [get_property $inst ref_name] in the database, not $master"
    }
    replace_cell $inst $target
    dict set swapped $name [list $master $target]
  }
  close $channel
}

# ---------------------------------------------------------------- selection
if {$::env(ECO_SELECT)} {
  set leakage {}
  foreach file $::env(ECO_LEAKAGE_LIBS) {
    set channel [open $file rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $file]} { set text [zlib gunzip $text] }

    # The leakage_power group without a when condition is the mean over the
    # input states.
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text]
    lappend starts [list [string length $text] 0] {}
    foreach {cell name} [lrange $starts 0 end-2] {next_cell -} [lrange $starts 2 end] {
      set body [string range $text [lindex $cell 0] [lindex $next_cell 0]]
      set total 0.0
      foreach {group content} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} $body] {
        if {[string match *when* $content]} continue
        if {[regexp {value\s*:\s*"?([-0-9.eE+]+)} $content -> value]} {
          set total [expr {$total + $value}]
        }
      }
      dict set leakage [string range $text {*}$name] $total
    }
  }

  # ---------------------------------------------------------------- candidates
  # Every LVT and SLVT cell with a model, outside the clock network. A cell
  # counts as the clock network's when one of its outputs carries a clock,
  # so tree buffers and clock gates keep their flavour and registers do not.
  # A level that the level above times on its views keeps the cells of its
  # port paths as they were (ECO_KEEP_PORT_PATHS, with the ports that every
  # mode holds constant): its views' arcs and checks then stay those of the
  # frozen level, on which the level above was closed. Each port's cone runs
  # to and includes the registers that launch or capture it.
  set port_cells {}
  if {[info exists ::env(ECO_KEEP_PORT_PATHS)]} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
      if {[get_full_name $port] ni $::env(ECO_KEEP_PORT_PATHS)} { lappend inputs $port }
    }
    foreach inst [concat [get_fanout -from $inputs -flat -only_cells] \
                         [get_fanin -to [all_outputs] -flat -only_cells]] {
      dict set port_cells [get_full_name $inst] 1
    }
    puts "vt_swap: $label: [dict size $port_cells] cells on port paths, kept"
  }

  set candidates {}
  set clock_cells 0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(L|SL)$} $master -> flavour]} continue
    if {[$inst liberty_cell] eq "NULL"} continue
    set in_tree 0
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[sta::is_clock $pin]} { set in_tree 1 }
    }
    if {$in_tree} {
      refuse $inst $master "clock network, kept"
      incr clock_cells
      continue
    }
    if {[dict exists $port_cells [get_full_name $inst]]} {
      refuse $inst $master "port path, kept"
      continue
    }
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      refuse $inst $master "dont_touch"
      continue
    }
    set targets [expr {$flavour eq "SL" ? {R L} : {R}}]
    foreach target $targets {
      if {![dict exists $leakage [twin $master $target]] || [get_lib_cells -quiet */[twin $master $target]] eq ""} {
        set targets [lsearch -all -inline -not -exact $targets $target]
      }
    }
    if {$targets eq {}} {
      refuse $inst $master "no higher-Vt twin"
      continue
    }
    lappend candidates [list $inst $master $targets]
  }
  puts "vt_swap: $label: [llength $candidates] candidates, $clock_cells clock network cells kept"

  # ---------------------------------------------------------------- cost
  # Each cell's delay change at the loaded corners, measured with every
  # candidate moved to RVT at once, so that slower input slews count too
  set frozen {}
  foreach candidate $candidates {
    set inst [lindex $candidate 0]
    dict set frozen [get_full_name $inst] [list [stage_delay $inst] {*}[cell_slack $inst]]
  }
  foreach candidate $candidates {
    lassign $candidate inst master targets
    replace_cell $inst [twin $master [lindex $targets 0]]
  }
  sta::worst_slack_cmd max
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate inst master targets
    lassign [dict get $frozen [get_full_name $inst]] before setup hold
    set after [stage_delay $inst]
    set cost 0.1
    if {$before ne "" && $after ne ""} { set cost [expr {max(0.1, $after - $before)}] }
    set saved [expr {[dict get $leakage $master] - [dict get $leakage [twin $master [lindex $targets 0]]]}]
    lappend ranked [list [expr {$saved / $cost}] $inst $master $targets $setup $hold]
  }
  foreach candidate $candidates {
    lassign $candidate inst master targets
    replace_cell $inst $master
  }

  # ---------------------------------------------------------------- greedy swap
  # Most leakage saved per ps first. A swap stands when every path through
  # the cell keeps the setup margin and its hold slack stays at the margin or
  # at its frozen value, whichever is lower. An SLVT cell that cannot go to
  # RVT tries LVT. A cell whose paths are under the setup margin already is
  # not tried, since a slower flavour cannot help.
  set start [clock seconds]
  set tried 0
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lassign $entry score inst master targets setup_frozen hold_frozen
    if {$setup_frozen < $setup_margin} {
      refuse $inst $master [format "setup %.1f ps frozen" $setup_frozen]
      continue
    }
    set hold_floor [expr {min($hold_margin, $hold_frozen)}]
    set reason ""
    foreach target $targets {
      replace_cell $inst [twin $master $target]
      lassign [cell_slack $inst] setup hold
      if {$setup >= $setup_margin && $hold >= $hold_floor} {
        dict set swapped [get_full_name $inst] [list $master [twin $master $target]]
        set reason ""
        break
      }
      if {$reason eq ""} {
        set reason [expr {$setup < $setup_margin
                          ? [format "setup %.1f ps as %s" $setup $target]
                          : [format "hold %.1f ps as %s" $hold $target]}]
      }
    }
    if {$reason ne ""} {
      replace_cell $inst $master
      refuse $inst $master $reason
    }
    if {[incr tried] % 500 == 0} {
      puts "vt_swap: $label: $tried cells tried, [dict size $swapped] swapped, [expr {[clock seconds] - $start}] s"
    }
  }
  puts "vt_swap: $label: greedy pass over [llength $ranked] cells in [expr {[clock seconds] - $start}] s"
}

# ---------------------------------------------------------------- settle
# A swap also changes its input pins' load and its output slew, so each
# endpoint is held to its frozen slack or the margin, whichever is lower,
# and no pin may break a slew or capacitance limit that it met before. The
# swaps on an offending path or near an offending pin go back, until none is
# left. Timing is found again in full first, because the worst slack that
# the tool keeps across many swaps was seen to drift by hundreds of ps.
sta::delays_invalid
for {set round 1} {$round <= 10} {incr round} {
  sta::worst_slack_cmd max
  set offenders {}
  set stuck {}
  foreach {side margin frozen} [list max $setup_margin $setup_before min $hold_margin $hold_before] {
    foreach path_end [find_timing_paths -path_delay $side -slack_max $margin \
                        -group_path_count 1000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set slack [get_property $path_end slack]
      set floor [expr {[dict exists $frozen $endpoint] ? min($margin, [dict get $frozen $endpoint]) : $margin}]
      if {$slack >= $floor - 0.01} continue
      set reason [format "%s %.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] $slack $endpoint]
      set pins [[$path_end path] pins]
      set endpoint_pin [get_property $path_end endpoint]
      set startpoint_pin [get_property $path_end startpoint]
      foreach end_pin [list $endpoint_pin $startpoint_pin] {
        if {[$end_pin is_top_level_port]} continue
        foreach pin [get_pins -of_objects [$end_pin instance]] {
          if {[sta::is_clock $pin]} { lappend pins $pin }
        }
      }
      set near [swaps_near $pins]
      if {$near eq {} && ([$endpoint_pin is_top_level_port] || [$startpoint_pin is_top_level_port])} {
        set near [swaps_near [lmap name $reference_pins {sta::find_pin $name}]]
      }
      if {$near eq {}} { lappend stuck $reason }
      foreach name $near { dict set offenders $name $reason }
    }
  }
  foreach pin_name [electrical_violators] {
    if {$pin_name in $electrical_before} continue
    set pin [sta::find_pin $pin_name]
    set near [swaps_near [expr {[$pin net] eq "NULL" ? [list $pin] : [get_pins -of_objects [$pin net]]}]]
    if {$near eq {}} { lappend stuck "slew or capacitance limit at $pin_name" }
    foreach name $near { dict set offenders $name "slew or capacitance limit at $pin_name" }
  }
  if {$stuck ne {}} {
    error "vt_swap: $label: no swap near [llength $stuck] misses, first [lindex $stuck 0]"
  }
  if {[dict size $offenders] == 0} break
  dict for {name reason} $offenders {
    set inst [find_cell $name]
    lassign [dict get $swapped $name] master target
    replace_cell $inst $master
    refuse $inst $master $reason
    dict unset swapped $name
  }
  puts "vt_swap: $label: round $round took back [dict size $offenders] swaps"
}
if {[dict size $offenders] > 0} {
  error "vt_swap: $label: [dict size $offenders] swaps still break a check after 10 rounds"
}
close $refused_file

# ---------------------------------------------------------------- outputs
set channel [open $::env(ECO_SWAPS_OUT) w]
dict for {name masters} $swapped {
  puts $channel [join [list $name {*}$masters] "\t"]
}
close $channel

foreach line $report_before { puts "vt_swap: frozen $line" }
foreach corner $corners {
  puts [format "vt_swap: swapped %s: %s setup %.1f ps, hold %.1f ps" $label $corner \
    [worst_slack max $corner] [worst_slack min $corner]]
}
set kinds {}
dict for {name masters} $swapped {
  regexp {_(L|SL)$} [lindex $masters 0] -> from
  regexp {_(R|L)$} [lindex $masters 1] -> to
  dict incr kinds "$from to $to"
}
puts "vt_swap: $label: [dict size $swapped] cells swapped ([join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "])"

if {[info exists ::env(ECO_ODB_OUT)]} {
  write_db $::env(ECO_ODB_OUT)
}
