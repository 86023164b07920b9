# =============================================================================
# ffe_top_func.sdc : ffe_top constraints in functional mode
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

set core_period 889
set cfg_period  1778

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_cfg is clk_core divided by two in the chip's clock generator, rising
# with a clk_core rising edge, so the paths between the two are synchronous.
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 $core_period] [get_ports clk_cfg]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# test_mode at 0 puts clk_cfg on the control port's registers.
set_case_analysis 0 [get_ports test_mode]

# scan_en is 0 in this mode. The flow leaves it free, so that its net is
# buffered and the shift paths get their hold repair. Its setup is not timed
# there, because scan_en only changes between modes, while its hold is.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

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

set clock_ports [get_ports {clk_core clk_cfg}]
set data_inputs [all_inputs -no_clocks]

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

set core_outside [at_mean_arrival clk_core]
set core_half    [expr {0.5 * $core_period}]

# ADC interface, abutting on the west
set sample_ports [get_ports {smp_data[*] smp_valid}]
set_input_delay -max 400 {*}$core_outside $sample_ports
set_input_delay -min 0   {*}$core_outside $sample_ports

# FEC decoder, abutting on the east
set decision_ports [get_ports {dec_data[*] dec_valid}]
set_output_delay -max 355 {*}$core_outside $decision_ports
set_output_delay -min 0   {*}$core_outside $decision_ports

# Reset, scan and test pins
set core_inputs [get_ports {rst_core_n scan_en test_mode scan_in[*]}]
set_input_delay  -max $core_half {*}$core_outside $core_inputs
set_input_delay  -min 0          {*}$core_outside $core_inputs
set_output_delay -max $core_half {*}$core_outside [get_ports {scan_out[*]}]
set_output_delay -min 0          {*}$core_outside [get_ports {scan_out[*]}]

# Exception, setup only: scan_in to the tiles' scan_in pins. Inside a tile
# the pin reaches only the SI pin of its chain's first scan flop, which the
# flop selects only when scan_en is 1; in this mode scan_en is 0. The tile's
# timing model has no such condition, so it would time a path that carries
# no data here. The shift mode times the same path at 10 ns. Evidence: the
# testbench drives a new pseudo-random pattern on scan_in at every edge in
# this mode, and its runs on the final netlists compare every output with
# the model (tb/ffe_tb.sv, task apply). The exception runs through the tile
# pins rather than ending at them, so that flat timing, where the pins are a
# module's, drops the same paths (-98.5 ps at SS on run 3 with -to).
set_false_path -setup -from [get_ports {scan_in[*]}] -through [get_pins {u_tile*/scan_in[*]}]

# =============================================================================
# Update loop crossings
# =============================================================================

# Exception, setup of 2 cycles with hold at the launch edge: the soft return
# from the tiles' R7 to A1. R7 loads only at E+4 and holds to the next tick,
# and A1 captures only at E+6, so the data is stable for two cycles. Evidence:
# a checker bound into the RTL tests at every A1 capture that no tile's soft
# output changed at the edge before (tests/multicycle_checks.sv, run on all
# testbench cases by tests/multicycle_fault.sh).
set soft_return [get_pins {u_tile*/soft_data[*] u_tile*/soft_dec[*]}]
set_multicycle_path -setup 2 -through $soft_return
set_multicycle_path -hold 1 -through $soft_return

# Exception, setup of 2 cycles with hold at the launch edge: the table
# broadcast from A4 to the tiles' table flops. The tiles load two edges
# after a send, and no send follows another directly. Evidence: a checker
# bound into each tile tests at every table load that tbl_data did not
# change at the edge before (tests/multicycle_checks.sv, as above).
set broadcast [get_pins {u_tile*/tbl_data[*]}]
set_multicycle_path -setup 2 -through $broadcast
set_multicycle_path -hold 1 -through $broadcast

# Exception, setup of 2 cycles with hold at the launch edge: A1's copy of the
# tile select into the capture registers' data pins. The copy loads at E+1
# and holds for twelve cycles, and A1 captures only at E+6. Evidence: the
# soft return checker also tests at every A1 capture that the select copy did
# not change at the edge before (tests/multicycle_checks.sv, as above, seen
# to fire on a planted change by tests/multicycle_fault.sh capture_select).
# The exception ends at the D pins, so the scan path into each flop's SI pin
# keeps its single-cycle check.
set capture_select [get_cells {u_adapt/capture_select*}]
set capture_data   [get_pins {u_adapt/slot_soft*/D u_adapt/slot_dec*/D}]
set_multicycle_path -setup 2 -from $capture_select -to $capture_data
set_multicycle_path -hold 1 -from $capture_select -to $capture_data

# =============================================================================
# clk_cfg ports
# =============================================================================

set cfg_outside [at_mean_arrival clk_cfg]

# AXI4-Lite subordinate port, s_axi_aresetn included
set axi_inputs  [get_ports -filter "direction == input" {s_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_*}]
set_input_delay  -max 890 {*}$cfg_outside $axi_inputs
set_input_delay  -min 0   {*}$cfg_outside $axi_inputs
set_output_delay -max 890 {*}$cfg_outside $axi_outputs
set_output_delay -min 0   {*}$cfg_outside $axi_outputs
