# ============================================================================
# ffe_tile_shift.sdc : scan shift mode constraints of the tile
# ============================================================================
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.

# ---------------------------------------------------------------- clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ---------------------------------------------------------------- variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ---------------------------------------------------------------- mode
# scan_en is held high for the whole shift, which also opens the table clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# Every port gets half of the 10 ns shift period outside the tile, as the
# top gives its own scan and test ports. The inputs keep the functional
# mode's minimum of 20 ps, since the top drives them over the same wires
# and tree in both modes, and the flow repairs hold in the functional mode
# only.
set shift_inputs [get_ports {scan_in[*] smp_data[*] smp_valid tbl_data[*] tbl_load slot_sel[*] soft_load thr_data[*] rst_core_n}]
set_input_delay {*}$outside -max 5000 $shift_inputs
set_input_delay {*}$outside -min 20 $shift_inputs

set_output_delay {*}$outside -max 5000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
