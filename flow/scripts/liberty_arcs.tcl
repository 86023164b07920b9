# ============================================================================
# liberty_arcs.tcl : early output arcs in a level's timing model
# ============================================================================
# Sourced by flow/ffe_tile/views.tcl and flow/scripts/write_handoff.tcl,
# after the level's database, parasitics and constraints are loaded.
#
# write_timing_model gives each output one arc, from the late analysis, and
# the level above would time hold with it too. Inside a level the late and
# the early clock-to-output of one output differ (different flops and
# transitions through the clock tree): in the tile by up to 15 ps at SS, so
# that hold out of the tiles read up to 16 ps optimistic against flat
# timing. Every output therefore gets a second arc from the early analysis:
# the late tables moved down by the difference, measured for each
# transition. OpenSTA takes the later arc for setup and the earlier for
# hold. The two are set apart by the mode clock_arc, because OpenSTA times
# two groups with the same pins, type and condition by the tables of the
# first.

proc liberty_insert {text index insertion} {
  return "[string range $text 0 [expr {$index - 1}]]$insertion[string range $text $index end]"
}

# Each pin group of one direction is handed to a command, which returns the
# group's new text.
proc liberty_edit_pins {liberty direction command} {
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

proc liberty_output_arrival {port check transition} {
  set ends [find_timing_paths -${transition}_to $port -path_delay $check]
  if {![llength $ends]} { return "" }
  return [expr {1e12 * [[lindex $ends 0] data_arrival_time]}]
}

# Late less early arrival of each output and transition (ps), from the
# loaded timing; an error if no output has both
proc liberty_early_shifts {} {
  set shifts {}
  foreach port [get_ports -filter "direction == output" *] {
    foreach transition {rise fall} {
      set late  [liberty_output_arrival $port max $transition]
      set early [liberty_output_arrival $port min $transition]
      if {$late eq "" || $early eq ""} continue
      if {$late < $early} {
        error "liberty_arcs: [get_full_name $port] arrives earlier late than early ($transition)"
      }
      dict set shifts [get_full_name $port] $transition [expr {$late - $early}]
    }
  }
  if {![dict size $shifts]} {
    error "liberty_arcs: no output has a clock-to-output path for the early arcs"
  }
  return $shifts
}

proc liberty_output_pin {name body} {
  global liberty_arcs_shifts liberty_arcs_doubled
  set group [string first "      timing() \{" $body]
  if {$group < 0} { return $body }
  if {![dict exists $liberty_arcs_shifts $name]} { error "liberty_arcs: $name has an arc but no path" }
  if {[string first "      timing() \{" $body [expr {$group + 1}]] >= 0} {
    error "liberty_arcs: $name has more than one arc"
  }
  set group_end [expr {[string first "\n      \}" $body $group] + 7}]
  set late [string range $body $group $group_end]
  set type_line "timing_type : rising_edge;\n"
  set mode_at [string first $type_line $late]
  if {$mode_at < 0} { error "liberty_arcs: the arc of $name is not a rising_edge arc" }
  incr mode_at [string length $type_line]
  set early [liberty_insert $late $mode_at "        mode(clock_arc, \"early\");\n"]
  set late  [liberty_insert $late $mode_at "        mode(clock_arc, \"late\");\n"]
  foreach table {cell_rise cell_fall} transition {rise fall} {
    set shift 0.0
    if {[dict exists $liberty_arcs_shifts $name $transition]} {
      set shift [dict get $liberty_arcs_shifts $name $transition]
    }
    set table_start [string first "$table\(" $early]
    if {$table_start < 0} { error "liberty_arcs: $name has no $table table" }
    set table_end [string first "\n        \}" $early $table_start]
    set text [string range $early $table_start $table_end]
    regexp -indices {values\("([^"]+)"\)} $text -> values_range
    set values {}
    foreach number [split [string range $text {*}$values_range] ","] {
      lappend values [format %.5f [expr {[string trim $number] - $shift}]]
    }
    set text [string replace $text {*}$values_range [join $values ","]]
    set early [string replace $early $table_start $table_end $text]
  }
  incr liberty_arcs_doubled
  return [string replace $body $group $group_end "$late\n$early"]
}

# The model with the mode clock_arc defined and every output's arc doubled
proc liberty_early_arcs {liberty shifts} {
  global liberty_arcs_shifts liberty_arcs_doubled
  set macro_line [string first "is_macro_cell : true;\n" $liberty]
  if {$macro_line < 0} { error "liberty_arcs: the model has no is_macro_cell line" }
  set modes "    mode_definition(clock_arc) \{
      mode_value(late) \{
      \}
      mode_value(early) \{
      \}
    \}
"
  set liberty [liberty_insert $liberty [expr {$macro_line + [string length "is_macro_cell : true;\n"]}] $modes]
  set liberty_arcs_shifts $shifts
  set liberty_arcs_doubled 0
  set liberty [liberty_edit_pins $liberty output liberty_output_pin]
  if {$liberty_arcs_doubled != [dict size $shifts]} {
    error "liberty_arcs: $liberty_arcs_doubled outputs got an early arc, expected [dict size $shifts]"
  }
  return $liberty
}
