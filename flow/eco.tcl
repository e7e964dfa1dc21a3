# ============================================================================
# eco.tcl  Repair on extracted wires after detailed routing
# ============================================================================

# Runs on the routed and filled database and writes the stage's result as
# 5_route.odb, which the final stages read.
set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/eco_common.tcl
eco_load 5_3_fillcell.odb
eco_extract 5_4_eco_before
eco_constraints 5_4_eco_before
eco_report "before repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# A database that meets every margin goes on as it was routed. It is
# copied, since the one in memory now holds the extraction.
file delete -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco_swaps.odb \
  $::env(RESULTS_DIR)/5_4_eco_after.spef
# Swaps and repair run in sessions of their own. Swaps made in this session
# left the resizer's estimates stale for the repair (EST-0104), so the
# repair loads the swapped database instead. A session that stops on an
# error stops the stage, under the name of its script.
proc eco_session {script} {
  if {[catch {exec openroad -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr} message]} {
    utl::error FLW 989 "[file tail $script] stopped: $message"
  }
}

if {[margins_met]} {
  utl::info FLW 974 "every margin met, no repair"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
} else {
  eco_session $eco_dir/eco_swaps.tcl
  if {![file exists $::env(RESULTS_DIR)/5_route.odb]} {
    eco_session $eco_dir/eco_repair.tcl
  }

  # The whole-design reroute moves the column legs' wires, by 22 ps on one
  # (setup +10.2 ps at the repair's estimate, -12.1 ps on the rerouted
  # wires in run top-8f6ced9), so the swaps run once more on the rerouted
  # database.
  if {[file exists $::env(RESULTS_DIR)/5_4_eco_after.spef]} {
    set ::env(ECO_SWAP_PASS) rerouted
    eco_session $eco_dir/eco_swaps.tcl
  }
  if {[info exists ::env(ECO_HOLD_CLOCK_SETUP_MARGIN)]} {
    eco_session $eco_dir/eco_hold_clock.tcl
  }
}
if {![file exists $::env(RESULTS_DIR)/5_route.odb]} {
  utl::error FLW 977 "the ECO stage wrote no routed database"
}

if {[info exists ::env(ECO_CLOCK_PIN_REACH)]} {
  eco_session $eco_dir/eco_clock_drivers.tcl
}

if {[info exists ::env(ECO_CLOCK_SKEW_TARGET)]} {
  eco_session $eco_dir/eco_clock_skew.tcl
}
