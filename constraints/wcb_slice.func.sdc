# ============================================================================
# wcb_slice.func.sdc  Slice constraints in functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 937 [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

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

# The implementation flow sets SLICE_ALL_MODES, so that one run also times
# the scan shift and BIST paths and repairs their hold.
if {[info exists ::env(SLICE_ALL_MODES)]} {
  # scan_en changes only between shift and capture, and its setup is timed at
  # the shift clock in shift mode. The flow checks its hold alone.
  # Checked by scan_en_low_at_speed and scan_en_moves_in_test_mode
  # (tb/wcb_exception_checks.sv).
  set_false_path -setup -from [get_ports scan_en]
} else {
  # Scan enable is low outside shift
  set_case_analysis 0 [get_ports scan_en]

  # BIST mode is low in functional use
  set_case_analysis 0 [get_ports mbist_mode]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# The top drives every slice input from a BUFx4 and buffers every output
# beside the slice pin. Timing views are written without the driving cell,
# since write_timing_model would add it to every arc from the clock port.
if {![info exists ::env(WCB_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# ----------------------------------------------------------------------------
# West interfaces: store and probe ingress
# ----------------------------------------------------------------------------

# Crossbar budget of 450 ps, plus 100 ps of top wiring and port gate to the
# slice pin and 50 ps for the variation of the top's clock tree. The top's
# input delays count from its registers' clock, about 0.9 ns down its tree
# at SS, and the 5% OCV on that path gets no pessimism removal against the
# slice pin's clock.
set west_inputs  [get_ports {store_valid store_addr* store_data* store_be* store_scope*
                             probe_in_valid probe_in_addr* probe_in_tag*}]
set west_outputs [get_ports {store_ready probe_in_ready}]

set_input_delay  {*}$core -max 600 $west_inputs
set_input_delay  {*}$core -min 0   $west_inputs
set_output_delay {*}$core -max 550 $west_outputs
set_output_delay {*}$core -min 0   $west_outputs

# ----------------------------------------------------------------------------
# East interfaces: drain and probe egress
# ----------------------------------------------------------------------------

# L2 budget of 380 ps, plus 100 ps of top wiring and 60 ps for the variation
# of the top's clock tree, as at the west inputs
set east_inputs  [get_ports {drain_ready probe_out_ready}]
set east_outputs [get_ports {drain_valid drain_addr* drain_data* drain_be* drain_scope*
                             probe_out_valid probe_out_addr* probe_out_tag*}]

set_input_delay  {*}$core -max 540 $east_inputs
set_input_delay  {*}$core -min 0   $east_inputs
set_output_delay {*}$core -max 480 $east_outputs
set_output_delay {*}$core -min 0   $east_outputs

# ----------------------------------------------------------------------------
# Handshake inputs
# ----------------------------------------------------------------------------

# At each handshake input the setup and the hold check that bind lie at
# different registers. store_valid and probe_in_valid enable ingress clock
# gates, clocked about 95 ps before the registers behind them. Hold delay at
# the top would spend that setup, so these inputs may arrive early, and the
# slice's own hold repair delays them on the way to the hold-bound registers
# alone. The ready inputs' registers have less setup to give.
set_input_delay  {*}$core -min -40 [get_ports {store_valid probe_in_valid}]
set_input_delay  {*}$core -min -30 [get_ports {drain_ready probe_out_ready}]

# ----------------------------------------------------------------------------
# South interfaces: reset, release, events, BIST and scan
# ----------------------------------------------------------------------------

# Release budget of 500 ps plus 100 ps of top wiring; every other south pin
# also meets a top register in the strip or in a channel stage.
set south_inputs  [get_ports {rst_core_n release_valid release_scope*
                              mbist_mode mbist_start scan_en scan_in*}]
set south_outputs [get_ports {release_done event_* mbist_done mbist_fail* scan_out*}]

set_input_delay  {*}$core -max 600 $south_inputs
set_input_delay  {*}$core -min 0   $south_inputs
set_output_delay {*}$core -max 600 $south_outputs
set_output_delay {*}$core -min 0   $south_outputs
