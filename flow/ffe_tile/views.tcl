# ============================================================================
# views.tcl : abstract and one-corner Liberty of the routed tile
# ============================================================================

# ---------------------------------------------------------------- inputs
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# The SDC leaves out its port drivers when timing_view is set, because
# write_timing_model would count a driver's delay into every arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The output arcs are tables over the top's load, so the SDC's load stays
# out of them. With it, the arcs to dec_data read 22 ps late.
set_load 0 [all_outputs]

# The model's setup and hold checks are single values, taken at one input
# slew. They are taken at a slew inside the range that the top delivers,
# which the view's max_transition bounds below. With ideal inputs the checks
# read up to 120 ps too early against flat timing, where a crossing arrived
# with 490 ps of slew (runs/hier_compare.rst).
set data_inputs [get_ports -filter "direction == input && name != clk_core" *]
set_input_transition $::env(VIEW_INPUT_SLEW) $data_inputs
set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports clk_core]

# ---------------------------------------------------------------- derates inside checks
# The top derates the view's delay arcs, but no tool derates a check arc.
# Each input's setup and hold checks therefore take the part that the SDC's
# derates add inside the tile: the slack that an input loses to them here.
proc ffe_input_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach check {max min} {
      set ends [find_timing_paths -from $pin -path_delay $check]
      if {[llength $ends]} {
        dict set slacks $name $check [expr {1e12 * [[lindex $ends 0] slack]}]
      }
    }
  }
  return $slacks
}

set derated [ffe_input_slacks $data_inputs]

# The top applies its own derates and uncertainty to the view's arcs.
unset_timing_derate
set plain [ffe_input_slacks $data_inputs]
set_clock_uncertainty 0 [all_clocks]

# ---------------------------------------------------------------- early output arcs
# write_timing_model gives each output one arc, from the late analysis, and
# the top times hold with it too. At FF the late and the early clock-to-output
# of one flop differ by up to 10 ps inside the tile (different transitions
# through the clock tree), so the top read hold on the tile outputs 10 ps
# better than flat timing did (runs/hier_compare.rst). The view for the hold
# corner therefore takes each output arc from the early analysis: its delay
# tables move by the difference, measured at zero load for each transition.
proc ffe_output_arrival {port check transition} {
  set ends [find_timing_paths -${transition}_to $port -path_delay $check]
  if {![llength $ends]} { return "" }
  return [expr {1e12 * [[lindex $ends 0] data_arrival_time]}]
}

set early_shift {}
if {[info exists ::env(VIEW_OUTPUT_ARCS)] && $::env(VIEW_OUTPUT_ARCS) eq "early"} {
  foreach port [get_ports -filter "direction == output" *] {
    foreach transition {rise fall} {
      set late  [ffe_output_arrival $port max $transition]
      set early [ffe_output_arrival $port min $transition]
      if {$late eq "" || $early eq ""} continue
      dict set early_shift [get_full_name $port] $transition [expr {$late - $early}]
    }
  }
  if {![dict size $early_shift]} {
    error "views.tcl: no output has a clock-to-output path for the early arcs"
  }
}

# ---------------------------------------------------------------- insertion delay
set corner_name [file rootname [file tail $::env(VIEW_LIB_OUT)]]
set latency [mean_clock_arrival clk_core]
set report [open $::env(VIEW_REPORT) a]
puts $report [format "%-20s %8.1f ps" $corner_name $latency]
close $report

write_timing_model -library_name $corner_name -cell_name [$block getName] $::env(VIEW_LIB_OUT)

# Every data input gets the slew limit, so that the top repairs its
# crossings to it and sign-off checks it, and its checks get the derates'
# share. The model lists the supply pins as inputs too, and they get none.
set channel [open $::env(VIEW_LIB_OUT)]
set liberty [read $channel]
close $channel

# Each pin group of one direction is handed to a command, which returns the
# group's new text.
proc ffe_edit_pins {liberty direction command} {
  set pattern [string map [list DIRECTION $direction] {\n    pin\("([^"]+)"\) \{\n      direction : DIRECTION;}]
  set output ""
  set start  0
  while {[regexp -start $start -indices $pattern $liberty header name_range]} {
    lassign $header header_first header_last
    set name [string range $liberty {*}$name_range]
    set next [string first "\n    pin(\"" $liberty [expr {$header_last + 1}]]
    if {$next < 0} { set next [string first "\n  \}" $liberty [expr {$header_last + 1}]] }
    append output [string range $liberty $start $header_last]
    append output [{*}$command $name [string range $liberty [expr {$header_last + 1}] [expr {$next - 1}]]]
    set start $next
  }
  append output [string range $liberty $start end]
  return $output
}

# Inputs: the slew limit, and the derates' share in each check
set inputs {}
foreach pin $data_inputs {
  dict set inputs [get_full_name $pin] 1
}
set limited 0

proc ffe_input_pin {name body} {
  global inputs limited plain derated
  if {![dict exists $inputs $name]} { return $body }
  incr limited
  foreach check {max min} type {setup_rising hold_rising} {
    if {![dict exists $plain $name $check] || ![dict exists $derated $name $check]} continue
    set share [expr {[dict get $plain $name $check] - [dict get $derated $name $check]}]
    set group [string first "timing_type : $type;" $body]
    if {$group < 0} continue
    set group_end [string first "\n      \}" $body $group]
    set text [string range $body $group $group_end]
    foreach value [regexp -all -inline {values\("[-0-9.]+"\)} $text] {
      regexp {"([-0-9.]+)"} $value -> number
      set text [string map [list $value [format {values("%.5f")} [expr {$number + $share}]]] $text]
    }
    set body [string replace $body $group $group_end $text]
  }
  return "\n      max_transition : $::env(VIEW_INPUT_MAX_SLEW);$body"
}
set output [ffe_edit_pins $liberty input ffe_input_pin]

# Early output arcs: the delay tables of each output's clock arc move down by
# that output's late-to-early difference.
set shifted 0

proc ffe_output_pin {name body} {
  global early_shift shifted
  if {![dict exists $early_shift $name]} { return $body }
  foreach table {cell_rise cell_fall} transition {rise fall} {
    if {![dict exists $early_shift $name $transition]} continue
    set shift [dict get $early_shift $name $transition]
    set group [string first "$table\(" $body]
    if {$group < 0} { error "views.tcl: $name has no $table table" }
    set group_end [string first "\n        \}" $body $group]
    set text [string range $body $group $group_end]
    regexp -indices {values\("([^"]+)"\)} $text -> values_range
    set values {}
    foreach number [split [string range $text {*}$values_range] ","] {
      lappend values [format %.5f [expr {[string trim $number] - $shift}]]
    }
    set text [string replace $text {*}$values_range [join $values ","]]
    set body [string replace $body $group $group_end $text]
  }
  incr shifted
  return $body
}
if {[dict size $early_shift]} {
  set output [ffe_edit_pins $output output ffe_output_pin]
  if {$shifted != [dict size $early_shift]} {
    error "views.tcl: $shifted output arcs moved, expected [dict size $early_shift]"
  }
}

if {$limited != [llength $data_inputs]} {
  error "views.tcl: $limited input pins adjusted, expected [llength $data_inputs]"
}
set channel [open $::env(VIEW_LIB_OUT) w]
puts -nonewline $channel $output
close $channel

# ---------------------------------------------------------------- abstract
# Every routing layer of the tile is obstructed over the core, so that the
# top routes over it from M6 only. Signal pins sit on the die edge outside
# the core, where the top still reaches them from the side.
if {[info exists ::env(VIEW_LEF_OUT)]} {
  set core [$block getCoreArea]
  foreach layer_name $::env(VIEW_OBSTRUCT) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [$core xMax] [$core yMax]
  }
  write_abstract_lef $::env(VIEW_LEF_OUT)
}
