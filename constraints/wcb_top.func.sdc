# ============================================================================
# wcb_top.func.sdc  Top constraints in functional mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The implementation flow sets TOP_ALL_MODES and leaves the test inputs
# free. Case analysis would stop it from buffering their nets across the
# column and from repairing hold on the scan enable and BIST paths.
if {![info exists ::env(TOP_ALL_MODES)]} {
  # Functional mode: test mode off
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode: scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: memory BIST off
  set_case_analysis 0 [get_ports mbist_mode]
}

source constraints/wcb_top.mission.sdc

# ----------------------------------------------------------------------------
# Flow only
# ----------------------------------------------------------------------------

if {[info exists ::env(TOP_ALL_MODES)]} {
  # Test mode changes only with the clocks stopped, and shift times its
  # paths at 10 ns, so the flow does not time them at speed.
  set_false_path -from [get_ports test_mode]
  # scan_en changes only between shift and capture, and its setup is timed
  # at the shift clock in shift mode. The flow checks its hold alone.
  set_false_path -setup -from [get_ports scan_en]
  # With test mode free, the reset pins also reach the core registers
  # through the synchronizers' bypass, which exists only in test mode. The
  # flow bounds them by one shift period instead of one core period.
  set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
  # With mbist_mode free, it also reaches the status register's fabric
  # synchronizer, which sign-off's modes hold constant. It gets the same
  # bound from the pin as the resets.
  set_max_delay [pin_bound clk_core] -ignore_clock_latency -from [get_ports mbist_mode] -to [get_clocks clk_fabric]
  # mbist_mode changes only between modes, and meets the core clock at its
  # synchronizer in the middle of the column and at the port gates, so it
  # gets the same bound there.
  set_max_delay [pin_bound clk_core] -ignore_clock_latency -from [get_ports mbist_mode] -to [get_clocks clk_core]
}
