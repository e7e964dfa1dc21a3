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

# Slew and load 10% inside their limits, hold to the stage's margin. Setup
# is repaired by sizing only, which moves no wire far.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 10

# ----------------------------------------------------------------------------
# Slice inputs left short of hold
# ----------------------------------------------------------------------------

# The resizer leaves a few slice inputs short of hold (RSZ-0064) although
# their setup has room for one more cell: u_slice_6/store_valid stayed at
# -1.7 ps with +29.4 ps of setup in run top-25c5560, behind the port gate
# that no buffer of its own precedes. Each such pin gets a cell of its own
# ahead of it, the first of these that meets the hold margin, or else the
# last that keeps setup at zero or above. Slacks are in ps.
proc pin_slack {kind corner pin} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -to $pin]
  if {[llength $paths] == 0} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

unset_dont_use [get_lib_cells */HB*xp67*]
set delay_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                 HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}

# A timing query frees the paths of the one before it, so the pins are
# listed first.
set short_pins {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] == 1 && [get_property $cell ref_name] eq "wcb_slice"} {
    lappend short_pins [get_full_name $pin]
  }
}

set inserted 0
set still_short 0
foreach pin_name $short_pins {
  set setup [pin_slack max slow $pin_name]
  if {$setup eq "none" || $setup < 0} {
    incr still_short
    continue
  }
  lassign [[sta::sta_to_db_pin [get_pins $pin_name]] getAvgXY] found x y
  regsub -all {[^A-Za-z0-9_]} $pin_name _ base
  insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $pin_name] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_hold_${base} -net_name eco_hold_${base}_net
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
  set delay [get_cells -of_objects $driver]
  if {[llength $delay] != 1 || ![string match "BUFx2*" [get_property $delay ref_name]]} {
    utl::error FLW 980 "no inserted buffer drives $pin_name"
  }
  set chosen ""
  foreach cell $delay_cells {
    replace_cell $delay $cell
    if {[pin_slack max slow $pin_name] < 0} {
      break
    }
    set chosen $cell
    if {[pin_slack min fast $pin_name] >= $::env(ECO_HOLD_MARGIN)} {
      break
    }
  }
  if {$chosen eq ""} {
    remove_buffers $delay
  } else {
    replace_cell $delay $chosen
    incr inserted
  }
  set hold [pin_slack min fast $pin_name]
  utl::info FLW 978 [format "%s: %s, hold %.1f ps, setup %.1f ps" $pin_name \
    [expr {$chosen eq "" ? "no cell" : $chosen}] $hold [pin_slack max slow $pin_name]]
  if {$hold < 0} {
    incr still_short
  }
}
set_dont_use [get_lib_cells */HB*xp67*]
utl::info FLW 979 "$inserted delay cells ahead of slice inputs, $still_short inputs still short of hold"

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

eco_extract 5_4_eco_after
eco_constraints 5_4_eco_after
eco_report "after repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
