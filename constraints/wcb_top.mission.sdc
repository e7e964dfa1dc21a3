# ============================================================================
# wcb_top.mission.sdc  Top clocks, environment and budgets at speed
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core   -period 937  [get_ports clk_core]
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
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
# clk_core: west edge, store and probe ingress
# ----------------------------------------------------------------------------

set west_inputs  [get_ports {store_valid* store_addr* store_data* store_be* store_scope*
                             probe_in_valid* probe_in_addr* probe_in_tag*}]
set west_outputs [get_ports {store_ready* probe_in_ready*}]

set_input_delay  {*}$core -max 450 $west_inputs
set_input_delay  {*}$core -min 0   $west_inputs
set_output_delay {*}$core -max 450 $west_outputs
set_output_delay {*}$core -min 0   $west_outputs

# ----------------------------------------------------------------------------
# clk_core: east edge, drain and probe egress
# ----------------------------------------------------------------------------

set east_inputs  [get_ports {drain_ready* probe_out_ready*}]
set east_outputs [get_ports {drain_valid* drain_addr* drain_data* drain_be* drain_scope*
                             probe_out_valid* probe_out_addr* probe_out_tag*}]

set_input_delay  {*}$core -max 380 $east_inputs
set_input_delay  {*}$core -min 0   $east_inputs
set_output_delay {*}$core -max 380 $east_outputs
set_output_delay {*}$core -min 0   $east_outputs

# A drain beat is line aligned, so each slice ties drain_addr bits 5:0 to 0
# and its timing view has no arc to them. The constant is stated here, since
# the ports would otherwise count as unconstrained endpoints.
for {set slice 0} {$slice < 8} {incr slice} {
  for {set bit 0} {$bit < 6} {incr bit} {
    set_case_analysis 0 [get_pins "u_slice_$slice/drain_addr\[$bit\]"]
  }
}

# ----------------------------------------------------------------------------
# clk_core: south edge, release
# ----------------------------------------------------------------------------

set release_inputs  [get_ports {release_valid release_scope* release_id* release_ack_ready}]
set release_outputs [get_ports {release_ready release_ack_valid release_ack_id*}]

set_input_delay  {*}$core -max 500 $release_inputs
set_input_delay  {*}$core -min 0   $release_inputs
set_output_delay {*}$core -max 500 $release_outputs
set_output_delay {*}$core -min 0   $release_outputs

# ----------------------------------------------------------------------------
# clk_core: south edge, reset, test and BIST
# ----------------------------------------------------------------------------

# Chain 196 holds the fabric flops, and its ports sit with the fabric's.
set test_inputs  [get_ports {rst_core_n test_mode scan_en mbist_mode}]
set test_outputs [get_ports {mbist_done mbist_fail*}]
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_full_name $port] in {scan_in[196] scan_out[196]}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend test_inputs $port
  } else {
    lappend test_outputs $port
  }
}

set_input_delay  {*}$core -max 450 $test_inputs
set_input_delay  {*}$core -min 0   $test_inputs
set_output_delay {*}$core -max 380 $test_outputs
set_output_delay {*}$core -min 0   $test_outputs

# The scan outputs come from chain ends in the slices, up to 1 mm north, and
# matter only in shift, which times them at 10 ns. At speed the chain ends
# are functional flops and these ports are not read (Integration Notes,
# scan). No proof stands behind this; the chip must not read them at speed.
set_false_path -to [get_ports scan_out*]

# The scan inputs feed chain heads in the slices, up to 1.2 mm north, and
# reach a flop only through its scan input, which captures only in shift.
# Shift times their setup at 10 ns, and their hold stays checked here.
# Checked by scan_en_low_at_speed (tb/wcb_exception_checks.sv); that scan_in
# reaches only scan inputs is not proved.
set_false_path -setup -from [get_ports scan_in*]

# ----------------------------------------------------------------------------
# clk_fabric: south edge, AHB-Lite, fabric reset and fabric scan chain
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

set_input_delay  {*}$fabric -max 1100 $ahb_inputs
set_input_delay  {*}$fabric -min 0    $ahb_inputs
set_output_delay {*}$fabric -max 1100 $ahb_outputs
set_output_delay {*}$fabric -min 0    $ahb_outputs

set_input_delay  {*}$fabric -max 450 [get_ports "rst_fabric_n scan_in\[196\]"]
set_input_delay  {*}$fabric -min 0   [get_ports "rst_fabric_n scan_in\[196\]"]
set_output_delay {*}$fabric -max 380 [get_ports "scan_out\[196\]"]
set_output_delay {*}$fabric -min 0   [get_ports "scan_out\[196\]"]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The register request and acknowledge pass two-flop synchronizers, and the
# address, write data and read data that they carry are held from before
# the request until after the acknowledge. One core period bounds the skew
# among these bits, and hold between unrelated edges is not checked.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# The acknowledge, the read data and the core reset go back the same way.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Both resets are asserted and released asynchronously and meet only
# two-flop synchronizers, the core reset in both domains. They get one core
# period from the pin and no hold check. An input delay counts from the
# registers' clock arrival, which -ignore_clock_latency does not remove, so
# the bound adds the latest mean arrival of the pin's clock.
proc pin_bound {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latest 0.0
  dict for {corner seconds} $means {
    set latest [expr {max($latest, $seconds)}]
  }
  return [expr {937 + [sta::time_sta_ui $latest]}]
}
# Proved by reset_pin_first_stage_only (formal/wcb_reset_sync.sby) and by
# core_reset_pin_first_stage_only and hold_from_synchronizers
# (formal/wcb_core_reset.sby).
set_max_delay [pin_bound clk_core]   -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay [pin_bound clk_fabric] -ignore_clock_latency -from [get_ports rst_fabric_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]
