# ============================================================================
# scan_swap.tcl : replace every flop by its scan twin
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# Enable port, and instance patterns that stay plain (synchronizer first stages)
set enable_port [expr {[info exists ::env(SCAN_ENABLE_PORT)] ? $::env(SCAN_ENABLE_PORT) : "scan_en"}]
set excluded [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set enable_term [$block findBTerm $enable_port]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  error "scan_swap: no net on port $enable_port"
}
set enable_net [$enable_term getNet]

# ---------------------------------------------------------------- find flops
# DFFHQNx1 to x3 have the SDFH twin of the same drive and flavour. Every other
# register or latch stops the script unless it is excluded, because it would
# be left out of the chains.
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} continue
  if {[regexp {^SDFH} $master_name]} continue

  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern [$inst getName]]} { set skip 1 }
  }
  if {$skip} continue

  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  lappend plain_flops [list $inst "SDFHx${drive}_ASAP7_75t_$flavour"]
}

# ---------------------------------------------------------------- swap
set swapped 0
foreach entry $plain_flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { error "scan_swap: master $twin_name is not loaded" }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]

  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $enable_net

  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

puts "scan_swap: $swapped flops replaced by scan flops, SE on $enable_port"
