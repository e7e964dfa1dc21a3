# ============================================================================
# wcb_top.shift.sdc  Top constraints in scan shift mode
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: test mode on
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free. It switches between shift and capture at this
# clock, so its paths to the scan flops and clock gates are timed here.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core   -period 10000 [get_ports clk_core]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# ----------------------------------------------------------------------------
# clk_core: core ports and scan chains
# ----------------------------------------------------------------------------

set core_inputs  [get_ports -filter "direction == input" {store_* probe_in_* drain_* probe_out_* release_*
                                                          rst_core_n test_mode scan_en mbist_mode}]
set core_outputs [get_ports -filter "direction == output" {store_* probe_in_* drain_* probe_out_* release_*
                                                           mbist_*}]

# Chain 196 holds the fabric flops, and its ports sit with the fabric's.
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_full_name $port] in {scan_in[196] scan_out[196]}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend core_inputs $port
  } else {
    lappend core_outputs $port
  }
}

set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# Each slice ties drain_addr bits 5:0 to 0, so its view has no arc to them.
for {set slice 0} {$slice < 8} {incr slice} {
  for {set bit 0} {$bit < 6} {incr bit} {
    set_case_analysis 0 [get_pins "u_slice_$slice/drain_addr\[$bit\]"]
  }
}

# ----------------------------------------------------------------------------
# clk_fabric: AHB-Lite and fabric reset
# ----------------------------------------------------------------------------

set fabric_inputs  [get_ports -filter "direction == input" "ahb_* rst_fabric_n scan_in\[196\]"]
set fabric_outputs [get_ports -filter "direction == output" "ahb_* scan_out\[196\]"]

set_input_delay  {*}$fabric -max 3000 $fabric_inputs
set_input_delay  {*}$fabric -min 0    $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0    $fabric_outputs

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# Every chain stays in one clock domain, so no shift data crosses between
# the two clocks. The functional crossings keep a bound of one shift
# period, and hold between unrelated edges is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The core reset pin and mbist_mode also reach the fabric synchronizers,
# and scan_en the fabric chain's scan flops.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
