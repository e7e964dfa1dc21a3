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

source [file join [file dirname [info script]] wcb_top.mission.sdc]

# ----------------------------------------------------------------------------
# Flow only
# ----------------------------------------------------------------------------

if {[info exists ::env(TOP_ALL_MODES)]} {
  # Test mode changes only with the clocks stopped, and shift times its
  # paths at 10 ns, so the flow does not time them at speed. Proved by
  # test_mode_reaches_no_register and quiet_ports_silent (formal/wcb_slice_port.sby)
  # and bypass_silent_when_settled (formal/wcb_reset_sync.sby). The bench's
  # assertion test_mode_moves_on_quiet_ports (tb/wcb_test_mode_checks.sv)
  # fails in the random run, which moves test_mode under traffic.
  set_false_path -from [get_ports test_mode]
  # scan_en changes only between shift and capture, and its setup is timed
  # at the shift clock in shift mode. The flow checks its hold alone.
  # Checked by scan_en_low_at_speed and scan_en_moves_in_test_mode
  # (tb/wcb_exception_checks.sv).
  set_false_path -setup -from [get_ports scan_en]
  # With test mode free, rst_core_n also reaches every core register
  # through its synchronizer's bypass (net core_reset_sync), which exists
  # only in test mode. Those paths alone take one shift period; the pin's
  # paths to the synchronizers and port gates keep the mission bound. The
  # fabric reset's bypass stays within the strip and keeps its bound.
  # Proved by reset_pin_first_stage_only (formal/wcb_reset_sync.sby), and
  # checked by reset_pins_still_in_test_mode (tb/wcb_exception_checks.sv).
  set bypass [get_pins -quiet -of_objects [get_nets -quiet core_reset_sync] -filter "direction == output"]
  if {[llength $bypass] != 1} {
    error "net core_reset_sync, the core reset synchronizer's output, has no single driver"
  }
  set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_core_n] -through $bypass
  # With mbist_mode free, it also reaches the status register's fabric
  # synchronizer, which sign-off's modes hold constant. It gets the same
  # bound from the pin as the resets.
  set_max_delay [pin_bound clk_core] -ignore_clock_latency -from [get_ports mbist_mode] -to [get_clocks clk_fabric]
  # mbist_mode changes only between modes and meets the core clock only at
  # its synchronizer in the middle of the column, so it gets the same bound
  # there. Proved by mbist_pin_first_stage_only and hold_from_synchronizers
  # (formal/wcb_core_reset.sby), and checked by mbist_mode_moves_outside_test
  # (tb/wcb_exception_checks.sv).
  set_max_delay [pin_bound clk_core] -ignore_clock_latency -from [get_ports mbist_mode] -to [get_clocks clk_core]
}
