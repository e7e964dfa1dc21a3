# ============================================================================
# eco_swaps.tcl  Threshold-voltage swaps on the routed database
# ============================================================================

# Called by flow/eco.tcl on the SPEF that it wrote. The swapped database
# is written for the repair in every case, and as the stage's result when
# the swaps alone meet every margin. With ECO_SWAP_PASS set to rerouted,
# the swaps run once more on the repair's rerouted database and its SPEF,
# and write the stage's result in its place.
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
set rerouted [expr {[info exists ::env(ECO_SWAP_PASS)] && $::env(ECO_SWAP_PASS) eq "rerouted"}]
if {$rerouted} {
  eco_load 5_route.odb 0
  eco_constraints 5_4_eco_after 0
  eco_report "rerouted"
} else {
  eco_load 5_3_fillcell.odb
  eco_constraints 5_4_eco_before
}

# The flavors of a cell share its footprint and pins, so a swap needs no
# new wire. Cells on paths short of the setup margin become SLVT, and cells
# on paths short of the hold margin RVT, path by path, each cell once. A
# path's swaps are taken back when they cost the other check its margin,
# or more than it had. The repeaters of the column legs were RVT, and SLVT
# took those legs from -45.9 ps to +185.2 ps on the routed top of run
# top-42171ee.
proc flavor_master {instance flavor} {
  set name [[$instance getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$flavor" other] || $other eq $name} {
    return ""
  }
  set master [[ord::get_db] findMaster $other]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc path_instances {path} {
  set instances {}
  foreach point [get_property $path points] {
    if {[catch {sta::sta_to_db_pin [get_property $point pin]} iterm] || $iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set instance [$iterm getInst]
    if {[[$instance getMaster] isBlock] || [$instance isDoNotTouch]
        || [regexp {^(clkbuf_|clkload|clock_|delaybuf_)} [$instance getName]]} {
      continue
    }
    lappend instances $instance
  }
  return [lsort -unique $instances]
}

set swapped {}
proc swap_paths {kind flavor margin other_kind other_margin} {
  global swapped
  set floor [expr {min([sta::worst_slack_cmd $other_kind] * 1e12, $other_margin)}]

  # A timing query frees the paths of the one before it.
  set groups {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend groups [path_instances $path]
  }
  set kept 0
  foreach instances $groups {
    set undo {}
    foreach instance $instances {
      if {[dict exists $swapped [$instance getName]]} {
        continue
      }
      set master [flavor_master $instance $flavor]
      if {$master ne ""} {
        lappend undo $instance [$instance getMaster]
        $instance swapMaster $master
      }
    }
    if {$undo eq {}} {
      continue
    }
    if {[sta::worst_slack_cmd $other_kind] * 1e12 < $floor} {
      foreach {instance master} $undo {
        $instance swapMaster $master
      }
    } else {
      incr kept [expr {[llength $undo] / 2}]
      foreach {instance master} $undo {
        dict set swapped [$instance getName] 1
      }
    }
  }
  return $kept
}

for {set round 1} {$round <= 3} {incr round} {
  set faster [swap_paths max SL $::env(ECO_SETUP_MARGIN) min $::env(ECO_HOLD_MARGIN)]
  set slower [swap_paths min R $::env(ECO_HOLD_MARGIN) max $::env(ECO_SETUP_MARGIN)]
  eco_report "flavor swaps, round $round: $faster to SLVT, $slower to RVT"
  if {$faster + $slower == 0 || [margins_met]} {
    break
  }
}

if {$rerouted} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  utl::info FLW 981 "[dict size $swapped] flavor swaps on the rerouted wires"
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  exit
}

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_swaps.odb
if {[margins_met]} {
  file copy -force $::env(RESULTS_DIR)/5_4_eco_swaps.odb $::env(RESULTS_DIR)/5_route.odb
  utl::info FLW 975 "[dict size $swapped] flavor swaps meet every margin, no new wire"
} else {
  utl::info FLW 976 "[dict size $swapped] flavor swaps leave a margin short, repair follows"
}
