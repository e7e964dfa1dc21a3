# ============================================================================
# route_eco.tcl  Repair on extracted wires and reroute in one session
# ============================================================================

# This runs after detailed routing, in the same session, as the flow's
# antenna repair does. A separate session on the routed database left the
# router with pins it could not reach on untouched nets (DRT-1231) and 350
# violations that did not clear (run eco-a640967).

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# The routed database without the repair stays, for comparison.
write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# Extraction fills the database; the timer reads it only from a SPEF, and
# without one it fell back to wire-load models (EST-0027) and saw no slew
# misses at all (run top-6dd6d19). A SPEF read without -corner served only
# one of the two corners, so the SPEF is read for each. The estimate from
# the global routes comes first, so that the resizer estimates the nets
# that it changes. On every other net the SPEF replaces it, and the timer
# then gave sign-off's own setup and hold on the slice (run probe-dd154e7).
proc eco_parasitics {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
# The stage's own SDC is the one written at global routing. A level that
# names ECO_SDC_FILE has its constraints read again, so that a constraint
# mended since then counts.
if {[info exists ::env(ECO_SDC_FILE)]} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  source $::env(ECO_SDC_FILE)
  set_propagated_clock [all_clocks]
}

define_process_corner -ext_model_index 0 X
eco_parasitics 5_2_route_before_eco

proc eco_report {label} {
  utl::info FLW 951 [format "%s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
eco_report "before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Placements and masters before, to find every net whose pins change
set block [ord::get_db_block]
set before {}
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [$instance getLocation] [[$instance getMaster] getName]]
}

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67*]
global_route -start_incremental

# Slew and load are repaired 10% inside their limits, hold to the stage's
# margin. Setup is repaired by sizing only, which moves no wire far.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,vt_swap" -skip_last_gasp
detailed_placement
check_placement

# The wires of every net with a new, moved or resized cell go, so that the
# router takes them again from the incremental guides.
set changed {}
set added 0
set moved 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$instance getLocation] && $master eq [[$instance getMaster] getName]} {
      continue
    }
    incr moved
  } else {
    incr added
  }
  foreach terminal [$instance getITerms] {
    set net [$terminal getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 952 "$added cells added, $moved moved or resized, [dict size $changed] nets to route again"

# Incremental routing takes no extra rounds against overflow, so on the
# top it stopped on congestion that the full route had cleared (GRT-0116,
# run top-6dd6d19). The router takes what is left.
global_route -end_incremental -allow_congestion
detailed_route {*}$::all_args

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

eco_parasitics 5_2_route_after_eco
eco_report "after repair"
