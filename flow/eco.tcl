# ============================================================================
# eco.tcl  Repair on extracted wires after detailed routing
# ============================================================================

# Runs in a session of its own on the routed and filled database, and
# writes the stage's result as 5_route.odb, which the final stages read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
if {![grt::have_routes]} {
  utl::error FLW 970 "the routed database has no global routes for incremental routing"
}

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The timer reads extracted wires only from a SPEF, and one read without
# -corner reaches one corner only. The global-route estimate comes first, so
# that the resizer has wires for the nets that it changes; the SPEF then
# replaces it on every other net (run probe-dd154e7).
define_process_corner -ext_model_index 0 X
proc eco_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc eco_report {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  utl::info FLW 971 [format "%s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance" $label \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [list $setup $hold]
}

eco_parasitics 5_4_eco_before

# The constraints are read again with the extracted wires in place, since
# their pin bounds are numbers taken from the clock arrival when they are
# read. Read before extraction, the path from mbist_mode to its
# synchronizer came out at -436 ps against +21.9 ps in the flow's final
# report. The SPEF is read once more after their loads.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
lassign [eco_report "before repair"] setup hold
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

proc margins_met {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12 >= $::env(ECO_SETUP_MARGIN)
                && [sta::worst_slack_cmd min] * 1e12 >= $::env(ECO_HOLD_MARGIN)
                && [sta::max_slew_violation_count] == 0
                && [sta::max_capacitance_violation_count] == 0}]
}

# A database that meets every margin goes on as it was routed. It is
# copied, since the one in memory now holds the extraction.
if {[margins_met]} {
  utl::info FLW 974 "every margin met, no repair"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  exit
}

# ----------------------------------------------------------------------------
# Flavor swaps in place
# ----------------------------------------------------------------------------

# flow/eco_swaps.tcl tries threshold-voltage swaps alone, in a session of
# its own on the routed database, and writes the stage's result when they
# meet every margin. Swaps made in this session would leave the resizer's
# estimates stale for the repair below (EST-0104).
file delete -force $::env(RESULTS_DIR)/5_route.odb
exec openroad -no_splash -exit -threads $::env(NUM_CORES) $::env(ECO_SWAP_SCRIPT) >@ stdout 2>@ stderr
if {[file exists $::env(RESULTS_DIR)/5_route.odb]} {
  exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [$instance getLocation] [[$instance getMaster] getName]]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# Slew and load 10% inside their limits, hold to the stage's margin. Setup
# is repaired by sizing only, which moves no wire far.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,vt_swap" -skip_last_gasp
detailed_placement
check_placement

# Changed cells
set changed 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $before $name]} {
    incr changed
    continue
  }
  lassign [dict get $before $name] location master
  if {$location ne [$instance getLocation] || $master ne [[$instance getMaster] getName]} {
    incr changed
  }
}
utl::info FLW 972 "$changed cells added, moved or resized"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# In a session of its own, with only the changed nets' wires removed, the
# router's first pass on the slice stood at 652,478 violations at 30% and
# 17 GB, and was stopped; earlier it lost pin access on untouched nets
# (DRT-1231, run eco-a640967). So every wire goes, the guides stay, and the
# whole design is routed again.
global_route -end_incremental -allow_congestion
if {$changed > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 973 "the repaired design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

eco_parasitics 5_4_eco_after
eco_report "after repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
