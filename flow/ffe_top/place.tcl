# =============================================================================
# place.tcl : ffe_top scan chains, supplies and timing after global placement
# =============================================================================

# =============================================================================
# Scan chains
# =============================================================================

# Chains 0 to 15 pass through the tiles, so the top's own flops take the
# chain ports from 16 on.
source [file join [file dirname [info script]] ../scripts/scan_stitch.tcl]

# The buffers that timing-driven placement added and the chain port buffers
# have no supply pins yet.
global_connect

# The chain links are new nets.
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_3_place_gp_paths.rpt

set tiles        [get_cells -hierarchical -filter "ref_name == ffe_tile" *]
set tile_samples {}
set tile_tables  {}
set tile_softs   {}
set tile_decs    {}
foreach tile $tiles {
  set name [get_full_name $tile]
  lappend tile_samples {*}[get_pins $name/smp_*]
  lappend tile_tables  {*}[get_pins $name/tbl_*]
  lappend tile_softs   {*}[get_pins $name/soft_*]
  lappend tile_decs    {*}[get_pins $name/dec_*]
}

# =============================================================================
# Totals
# =============================================================================

report_wns -max > $report
report_tns -max >> $report
puts "ffe_top at global placement:"
report_wns -max
report_tns -max

# =============================================================================
# Worst paths by crossing
# =============================================================================

proc ffe_paths {file title args} {
  set channel [open $file a]
  puts $channel "\n==== $title"
  close $channel
  report_checks -path_delay max -scenes slow -format full -fields {slew capacitance fanout} \
    -digits 1 {*}$args >> $file
}

ffe_paths $report "overall"                 -group_path_count 5
ffe_paths $report "R2 to tile samples"      -to $tile_samples
ffe_paths $report "A4 to tile tables"       -to $tile_tables
ffe_paths $report "tile soft output to A1"  -from $tile_softs
ffe_paths $report "tile decisions to R8"    -from $tile_decs
ffe_paths $report "control port inputs"     -from [get_ports s_axi_*]
ffe_paths $report "control port outputs"    -to [get_ports s_axi_*]
ffe_paths $report "clk_cfg to clk_core"     -from [get_clocks clk_cfg] -to [get_clocks clk_core]
ffe_paths $report "clk_core to clk_cfg"     -from [get_clocks clk_core] -to [get_clocks clk_cfg]

report_checks -path_delay max -scenes slow -format end -group_path_count 20 >> $report
