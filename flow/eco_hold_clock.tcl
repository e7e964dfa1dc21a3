# ============================================================================
# eco_hold_clock.tcl  Earlier capture clocks for endpoints short of hold
# ============================================================================

# Pins whose data path cells are RVT already cannot be slowed without new
# wires. While the worst hold is short of the final hold margin, the
# buffer that drives the capture clock pin of an endpoint short of it takes
# the SLVT cell of its size, which brings the capture edge forward and
# moves no wire. A swap stays only when the worst hold improves and setup
# keeps ECO_HOLD_CLOCK_SETUP_MARGIN.
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
eco_extract_apart 5_route.odb 5_4_eco_hold_clock
eco_load 5_route.odb 0
eco_constraints 5_4_eco_hold_clock 0
eco_report "before clock swaps"

# The clock pin is the input whose net a tree or trunk buffer drives.
proc clock_driver {instance} {
  foreach terminal [$instance getITerms] {
    set net [$terminal getNet]
    if {![$terminal isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [regexp {^(clkbuf_|clock_)} [[$other getInst] getName]]} {
        return [$other getInst]
      }
    }
  }
  return NULL
}

proc faster_master {instance} {
  set name [[$instance getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL other]} {
    return NULL
  }
  return [[ord::get_db] findMaster $other]
}

set setup_floor $::env(ECO_HOLD_CLOCK_SETUP_MARGIN)
set tried {}
set swapped 0
set margin [expr {$::env(ECO_FINAL_HOLD_MARGIN) * 1e-12}]
for {set round 1} {$round <= 10 && [sta::worst_slack_cmd min] < $margin} {incr round} {
  # A timing query frees the paths of the one before it.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max [sta::time_sta_ui $margin]] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set kept 0
  foreach endpoint $endpoints {
    set cell [get_cells -quiet -of_objects [get_pins -quiet $endpoint]]
    if {[llength $cell] != 1} {
      continue
    }
    set driver [clock_driver [sta::sta_to_db_inst $cell]]
    if {$driver eq "NULL" || [dict exists $tried [$driver getName]]} {
      continue
    }
    dict set tried [$driver getName] 1
    set master [faster_master $driver]
    if {$master eq "NULL"} {
      continue
    }
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set before [$driver getMaster]
    $driver swapMaster $master
    set new_hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set new_setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$new_hold > $hold && $new_setup >= $setup_floor} {
      utl::info FLW 995 [format "%s to %s for %s: hold %.2f to %.2f ps, setup %.1f ps" \
        [$driver getName] [$master getName] $endpoint $hold $new_hold $new_setup]
      incr swapped
      set kept 1
      break
    }
    $driver swapMaster $before
  }
  if {!$kept} {
    break
  }
}

utl::info FLW 996 "$swapped capture clock drivers swapped"
eco_report "after clock swaps"
report_checks -path_delay min -group_path_count 5 -format end
if {$swapped > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
