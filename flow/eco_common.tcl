# ============================================================================
# eco_common.tcl  Loading, extraction and margins of the ECO sessions
# ============================================================================

# Each ECO session loads a routed database of its own (5_3_fillcell.odb,
# the swapped 5_4_eco_swaps.odb or the rerouted 5_route.odb). The global
# routes are kept in it, since the resizer estimates the nets that it
# changes from them. Swaps alone change no net, so they need none.
proc eco_load {database {need_routes 1}} {
  uplevel #0 [list source $::env(SCRIPTS_DIR)/load.tcl]
  load_design $database 5_1_grt.sdc
  if {$need_routes && ![grt::have_routes]} {
    utl::error FLW 970 "$database has no global routes for incremental routing"
  }
  define_process_corner -ext_model_index 0 X
}

# The timer reads extracted wires only from a SPEF, and one read without
# -corner reaches one corner only. The global-route estimate comes first, so
# that the resizer has wires for the nets that it changes; the SPEF then
# replaces it on every other net (run probe-dd154e7).
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
}

# Extraction leaves the wires in a form that write_def takes without their
# shortest stubs: the GDS of a slice written after it lacked five 3 nm M2
# stubs that its database kept, and LVS failed. A database that is to be
# written later is therefore extracted in a session of its own.
set ::eco_dir [file dirname [file normalize [info script]]]
proc eco_extract_apart {database name} {
  set ::env(ECO_EXTRACT_DATABASE) $database
  set ::env(ECO_EXTRACT_SPEF) $name
  if {[catch {exec openroad -no_splash -exit -threads $::env(NUM_CORES) $::eco_dir/eco_extract.tcl >@ stdout 2>@ stderr} message]} {
    utl::error FLW 993 "extraction of $database stopped: $message"
  }
}

proc eco_read_spef {name} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# The constraints are read again with the extracted wires in place, since
# their pin bounds are numbers taken from the clock arrival when they are
# read. Read before extraction, the path from mbist_mode to its
# synchronizer came out at -436 ps against +21.9 ps in the flow's final
# report. The SPEF is read once more after their loads.
proc eco_constraints {name {estimate 1}} {
  if {$estimate} {
    estimate_parasitics -global_routing
  }
  eco_read_spef $name
  uplevel #0 {source /opt/signoff/sdc.tcl}
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(ECO_SDC_FILE)]
  set_propagated_clock [all_clocks]
  eco_read_spef $name
}

proc eco_report {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::info FLW 971 [format "%s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance" $label \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [list $setup $hold]
}

proc margins_met {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12 >= $::env(ECO_SETUP_MARGIN)
                && [sta::worst_slack_cmd min] * 1e12 >= $::env(ECO_HOLD_MARGIN)
                && [sta::max_slew_violation_count] == 0
                && [sta::max_capacitance_violation_count] == 0}]
}
