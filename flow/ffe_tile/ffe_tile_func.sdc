# ============================================================================
# ffe_tile_func.sdc : functional mode constraints of the tile
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------- clk_core
create_clock -name clk_core -period 889 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ---------------------------------------------------------------- mode
# The flow leaves scan_en free so that hold repair also covers the shift
# paths. Its setup is not timed there, because scan_en only changes between
# modes, while its hold stays timed.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------- drivers and loads
set data_inputs [get_ports {smp_data[*] smp_valid tbl_data[*] tbl_load slot_sel[*] soft_load thr_data[*] rst_core_n scan_en scan_in[*]}]
set data_outputs [get_ports {dec_data[*] dec_valid soft_data[*] soft_dec[*] scan_out[*]}]

# A BUFx2 stands for the top's repeater at each data pin and 4 fF for the
# stub to the top's next repeater or register. clk_core gets the BUFx4 of the
# top's own clock ports. Timing views are written with timing_view set,
# because write_timing_model would count a port driver into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
}
set_load 4 $data_outputs

# ---------------------------------------------------------------- budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Samples, table broadcast, thresholds, lane select and soft load leave top flops in the
# west strip and cross up to about 300 um of die. The top keeps 550 ps of the
# period for clock-to-output and repeated wire, which leaves the tile 339 ps
# to its input registers.
#
# The top delivers every input at least 20 ps after the tiles' mean clock
# arrival at FF, and buffers the few branches whose wire alone is shorter.
# Its balanced tree gave 20 ps or more at 2,927 of the 3,096 tile input pins
# (specification section 8.2), and the tile's views pass the rest to the
# top's hold repair, which shares a buffer between the tiles of one net.
set top_min_arrival 20
set top_inputs [get_ports {smp_data[*] smp_valid tbl_data[*] tbl_load slot_sel[*] soft_load thr_data[*]}]
set_input_delay {*}$outside -max 550 $top_inputs
set_input_delay {*}$outside -min $top_min_arrival $top_inputs

# The core reset comes from the synchronizer in the top over the same
# distance, and fans out to the valid registers and the table clock gate.
set_input_delay {*}$outside -max 550 [get_ports rst_core_n]
set_input_delay {*}$outside -min $top_min_arrival [get_ports rst_core_n]

# Decisions return to R8 in the east strip and the selected soft output to A1
# in the west strip. The top keeps 550 ps for the return crossing and its
# setup, so the tile has 339 ps from its R7 clock to the pin.
set top_outputs [get_ports {dec_data[*] dec_valid soft_data[*] soft_dec[*]}]
set_output_delay {*}$outside -max 550 $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# Chain ports link to a neighbour tile or to the top's scan strip. The
# scan flops' SI arcs are timed in this mode too, so they get the same budget.
set_input_delay {*}$outside -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min $top_min_arrival [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_input_delay {*}$outside -max 550 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
