# ============================================================================
# check_placed.tcl : constraint, macro and supply checks of a placed database
# ============================================================================

# Each failure prints a FAIL line, and any failure ends with status 1.
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL $message"
}

proc captured {script} {
  utl::redirectStringBegin
  set code [catch {uplevel #0 $script} result]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$code} { error $result }
  return $text
}

# ---------------------------------------------------------------- inputs
# Liberty files, database, SDC and the layer RC script
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
source $::env(CHECK_RC)
set block [ord::get_db_block]

# ---------------------------------------------------------------- constraints
# A name that matches nothing is only a warning in OpenSTA, so the messages of
# read_sdc are read back.
set text [captured [list read_sdc $::env(CHECK_SDC)]]
foreach line [split $text "\n"] {
  if {[regexp {not found|matches nothing|no match} $line]} {
    fail "sdc: $line"
  }
}

estimate_parasitics -placement

set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks}]
foreach line [split $text "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "timing: $line"
  }
}

# ---------------------------------------------------------------- macros
# A macro must be placed inside the core, on the manufacturing grid, in an
# orientation that keeps its pins on their layers' directions, and apart from
# every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$macro getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$macro getOrient] ni {R0 R180 MX MY}} {
    fail "macro $name is turned to [$macro getOrient]"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ---------------------------------------------------------------- supplies
# Every supply pin of every instance is on a supply net of its own kind, and
# each supply net has block pins and a grid that is in one piece.
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { lappend supply_nets $net }
}
if {[llength $supply_nets] == 0} { fail "supply: the database has no supply net" }

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 10} { fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
    }
  }
}
if {$open_pins > 10} { fail "supply: [expr {$open_pins - 10}] more supply pins are not connected" }

foreach net $supply_nets {
  set name [$net getName]
  set placed_pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} { incr placed_pins }
    }
  }
  if {$placed_pins == 0} { fail "supply: $name has no placed block pin" }
  if {[llength [$net getSWires]] == 0} { fail "supply: $name has no grid" }
  if {[catch {captured [list check_power_grid -net $name -floorplanning]} message]} {
    fail "supply: $name grid: $message"
  }
}

# ---------------------------------------------------------------- verdict
puts [format "check_placed: %d macros, %d supply nets, %d failures" [llength $macros] [llength $supply_nets] $failures]
if {$failures} { exit 1 }
