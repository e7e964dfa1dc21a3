# ============================================================================
# wcb_slice.shift.sdc  Slice constraints in scan shift
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_shift -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_shift]
set_clock_uncertainty -hold  8  [get_clocks clk_shift]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register file has only a typical view, so it is derated by 10%.
set register_file [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay $register_file
set_timing_derate -late  1.10 -cell_delay $register_file
set_timing_derate -late  1.10 -cell_check $register_file

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is left free. It switches between shift and capture at this
# clock, so its paths to the scan flops and clock gates are timed here.

# ----------------------------------------------------------------------------
# Port environment and budgets
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_shift]

# Test budget of the top (3 ns) plus 100 ps of top wiring, on every port
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$shift -max 3100 $inputs
set_input_delay  {*}$shift -min 0    $inputs
set_output_delay {*}$shift -max 3100 $outputs
set_output_delay {*}$shift -min 0    $outputs
