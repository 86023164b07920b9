# =============================================================================
# ffe_top_shift.sdc : ffe_top constraints in scan shift mode
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

set test_period 10000

create_clock -name clk_core -period $test_period [get_ports clk_core]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# test_mode at 1 puts clk_core on the control port's registers, so every
# flop runs on the test clock and clk_cfg clocks nothing. scan_en stays free,
# so both the shift and the capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The capture SRAM has a typical view only, so it takes 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# =============================================================================
# Drivers and loads
# =============================================================================

# clk_cfg clocks nothing in this mode, but keeps the driver of a clock port.
set clock_ports [get_ports {clk_core clk_cfg}]
set data_inputs [get_ports -filter "direction == input && name != clk_core && name != clk_cfg" *]

# The hand-off timing models are written with timing_view set, because
# write_timing_model would count a port driver into every arc.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
}
set_load 4.0 [all_outputs]

# =============================================================================
# clk_core ports
# =============================================================================

set test_outside [at_mean_arrival clk_core]
set test_half    [expr {0.5 * $test_period}]

# Every data port is timed on the test clock at half its period.
set_input_delay  -max $test_half {*}$test_outside $data_inputs
set_input_delay  -min 0          {*}$test_outside $data_inputs
set_output_delay -max $test_half {*}$test_outside [all_outputs]
set_output_delay -min 0          {*}$test_outside [all_outputs]
