# ============================================================================
# eco.tcl  Timing ECO on the routed slice before fill
# ============================================================================

# Repair after routing is judged with extracted parasitics and the port
# delays that follow the built tree, and only the nets that it touched are
# routed again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc cell_states {} {
  set states {}
  foreach instance [[ord::get_db_block] getInsts] {
    dict set states [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]]
  }
  return $states
}

source $::env(FASTROUTE_TCL)
set before [cell_states]
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# Wires of every net on a new, resized or moved cell are taken up, since the
# router keeps the old wires of a net otherwise.
set block [ord::get_db_block]
set touched {}
dict for {name state} [cell_states] {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach terminal [[$block findInst $name] getITerms] {
    set net [$terminal getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 931 "ECO touched [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
check_antennas

# Estimates from the new routes, for the log
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns
