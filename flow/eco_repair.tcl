# ============================================================================
# eco_repair.tcl  Buffering and sizing on the swapped database
# ============================================================================

# Called by flow/eco.tcl when the swaps leave a margin short. The swaps
# change no wire, so the SPEF of the routed database still holds.
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
eco_load 5_4_eco_swaps.odb
eco_constraints 5_4_eco_before
eco_report "before repair"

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

# Slew and load 10% inside their limits, hold to the stage's margin where
# setup keeps its own. Setup is repaired by sizing only, which moves no
# wire far.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_buffer_percent 10

# ----------------------------------------------------------------------------
# Pins left short of hold
# ----------------------------------------------------------------------------

# The resizer left u_slice_6/store_valid at -1.7 ps with +29.4 ps of setup
# in run top-25c5560, behind the port gate that no buffer of its own
# precedes.
source [file join [file dirname [file normalize [info script]]] hold_cells.tcl]
add_hold_cells [hold_short_pins . 0] $::env(ECO_HOLD_MARGIN) 0

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,vt_swap" -skip_last_gasp
detailed_placement
check_placement

# Cells added, moved or resized since the placements in 'before', and the
# signal nets on their pins
proc changed_cells {before} {
  set cells {}
  foreach instance [[ord::get_db_block] getInsts] {
    set name [$instance getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] location master
      if {$location eq [$instance getLocation] && $master eq [[$instance getMaster] getName]} {
        continue
      }
    }
    lappend cells $instance
  }
  return $cells
}

proc cell_nets {cells} {
  set nets {}
  foreach instance $cells {
    foreach terminal [$instance getITerms] {
      set net [$terminal getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

set changed [llength [changed_cells $before]]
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

# ----------------------------------------------------------------------------
# Hold on the rerouted wires
# ----------------------------------------------------------------------------

# The reroute moves clock and data wires alike. In run top-6eb1727 it took
# the release port and slice 0's inputs from +5.0 ps at the repair's
# estimate to -15.5 ps. Pins short of the final margin get delay cells of
# their own, and only the nets of the changed cells are routed again, in
# this session, where the router keeps its state; in a session of its own
# it stopped on pins of untouched nets (DRT-1231, run eco-a640967).
if {$changed > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_rerouted.odb
  eco_extract_apart 5_4_eco_rerouted.odb 5_4_eco_rerouted
  eco_constraints 5_4_eco_rerouted
  eco_report "rerouted"
  set short [hold_short_pins . $::env(ECO_FINAL_HOLD_MARGIN)]
  if {[llength $short] > 0} {
    set before {}
    foreach instance [$block getInsts] {
      dict set before [$instance getName] [list [$instance getLocation] [[$instance getMaster] getName]]
    }
    global_route -start_incremental
    add_hold_cells $short $::env(ECO_FINAL_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)
    detailed_placement
    check_placement
    set cells [changed_cells $before]
    set nets [cell_nets $cells]
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 988 "[llength $cells] cells added or moved for hold, [llength $nets] nets to route again"
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt -verbose 1
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 973 "the repaired design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

eco_extract 5_4_eco_after
eco_constraints 5_4_eco_after
eco_report "after repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
