# ============================================================================
# views.tcl : abstract and one-corner Liberty of the routed tile
# ============================================================================

source [file join [file dirname [file normalize [info script]]] ../scripts/liberty_arcs.tcl]
source [file join [file dirname [file normalize [info script]]] ../scripts/abstract_layers.tcl]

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

set data_inputs [get_ports -filter "direction == input && name != clk_core" *]
set_input_transition $::env(VIEW_CLOCK_SLEW) [get_ports clk_core]

# ---------------------------------------------------------------- input checks over slew
# write_timing_model gives each input check as one value at one input slew,
# while the top delivers any slew up to the view's max_transition. Each check
# is therefore measured at every slew of VIEW_INPUT_SLEWS and written as a
# table over the input's transition. The top derates the view's delay arcs,
# but no tool derates a check arc, so the checks are measured with the SDC's
# derates and keep the part that they add inside the tile.
proc ffe_input_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach check {max min} {
      foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_from $pin -path_delay $check]
        if {[llength $ends]} {
          dict set slacks $name $check $transition [expr {1e12 * [[lindex $ends 0] slack]}]
        }
      }
    }
  }
  return $slacks
}

# The SDC counts the input budgets from a tile flop's clock arrival, which
# the derates move too (about 7 ps at SS), while the top launches from its
# own registers. The checks are measured from the clock edge instead, so
# that the derates' share holds only the tile's own paths.
unset_input_delay $data_inputs
set_input_delay 0 -clock clk_core $data_inputs

set input_slews $::env(VIEW_INPUT_SLEWS)
set derated {}
foreach slew $input_slews {
  set_input_transition $slew $data_inputs
  dict set derated $slew [ffe_input_slacks $data_inputs]
}

# The inputs' slew limit must lie inside the tables, and the tile's own nets
# must keep their limits when every input arrives with it.
if {$::env(VIEW_INPUT_MAX_SLEW) > [lindex $input_slews end]} {
  error "views.tcl: the input slew limit lies beyond the last slew of the tables"
}
set_input_transition $::env(VIEW_INPUT_MAX_SLEW) $data_inputs
set inside_misses [sta::max_slew_violation_count]
if {$inside_misses} {
  error "views.tcl: $inside_misses slew misses inside the tile with $::env(VIEW_INPUT_MAX_SLEW) ps at its inputs"
}
set_input_transition [lindex $input_slews end] $data_inputs

# The model is written at the last slew, without derates or uncertainty,
# since the top applies its own to the view's arcs.
unset_timing_derate
set plain [ffe_input_slacks $data_inputs]
set_clock_uncertainty 0 [all_clocks]

# ---------------------------------------------------------------- early output arcs
# Each output gets a second arc from the early analysis (liberty_arcs.tcl).
set early_shift [liberty_early_shifts]

# ---------------------------------------------------------------- insertion delay
set corner_name [file rootname [file tail $::env(VIEW_LIB_OUT)]]
set latency [mean_clock_arrival clk_core]
set report [open $::env(VIEW_REPORT) a]
puts $report [format "%-20s %8.1f ps" $corner_name $latency]
close $report

write_timing_model -library_name $corner_name -cell_name [$block getName] $::env(VIEW_LIB_OUT)

set channel [open $::env(VIEW_LIB_OUT)]
set liberty [read $channel]
close $channel

# ---------------------------------------------------------------- model edits
# Slew template
set slew_index [join [lmap slew $input_slews {format %.5f $slew}] ", "]
set template "  lu_table_template(input_slew) \{
    variable_1 : constrained_pin_transition;
    index_1(\"$slew_index\");
  \}
"
set cell_start [string first "\n  cell (" $liberty]
if {$cell_start < 0} { error "views.tcl: the model has no cell group" }
set liberty [liberty_insert $liberty [expr {$cell_start + 1}] $template]

# Inputs: the slew limit, so that the top repairs its crossings to it and
# sign-off checks it, and each check as a table over the input slew. The
# model's value at the last slew is moved by the derated slack that the
# input loses from there. The model lists the supply pins as inputs too, and
# they get neither.
set inputs {}
foreach pin $data_inputs {
  dict set inputs [get_full_name $pin] 1
}
set limited 0

proc ffe_input_pin {name body} {
  global inputs limited plain derated input_slews
  if {![dict exists $inputs $name]} { return $body }
  incr limited
  foreach check {max min} type {setup_rising hold_rising} {
    set group [string first "timing_type : $type;" $body]
    if {$group < 0} continue
    set group_end [string first "\n      \}" $body $group]
    set text [string range $body $group $group_end]
    foreach transition {rise fall} {
      set pattern "${transition}_constraint\\(scalar\\) \\{\\s*values\\(\"(\[-0-9.\]+)\"\\);\\s*\\}"
      if {![regexp -indices $pattern $text scalar_range value_range]} continue
      if {![dict exists $plain $name $check $transition]} {
        error "views.tcl: $name has a $type $transition check but no path"
      }
      set value [string range $text {*}$value_range]
      set reference [dict get $plain $name $check $transition]
      set values {}
      foreach slew $input_slews {
        set slack [dict get $derated $slew $name $check $transition]
        lappend values [format %.5f [expr {$value + $reference - $slack}]]
      }
      set table "${transition}_constraint(input_slew) \{
          index_1(\"$::slew_index\");
          values(\"[join $values ", "]\");
        \}"
      set text [string replace $text {*}$scalar_range $table]
    }
    set body [string replace $body $group $group_end $text]
  }
  return "\n      max_transition : $::env(VIEW_INPUT_MAX_SLEW);$body"
}
set liberty [liberty_edit_pins $liberty input ffe_input_pin]
if {$limited != [llength $data_inputs]} {
  error "views.tcl: $limited input pins adjusted, expected [llength $data_inputs]"
}
if {[regexp {_constraint\(scalar\)} $liberty]} {
  error "views.tcl: a check is left as a single value"
}

# Outputs: the late arc as written, and the early arc after it
set liberty [liberty_early_arcs $liberty $early_shift]

set channel [open $::env(VIEW_LIB_OUT) w]
puts -nonewline $channel $liberty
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

  # Obstructions on routing and cut layers only (abstract_layers.tcl).
  abstract_keep_routing_layers $::env(VIEW_LEF_OUT) views.tcl
}
