# ============================================================================
# eco_clock_skew.tcl  Faster tree buffers above the latest registers
# ============================================================================

# The tree builder balances its leaves at its own estimate, and one branch
# can come out late on extracted wires. In run slice-6eb1727 a BUFx8 drove
# 16 leaf buffers over 55 fF with 98 ps of slew at SS, and its registers
# read 82.1 ps of skew against the earliest one, against 80. Each round takes
# the latest register and gives the nearest tree buffer above it that is not
# yet SLVT the SLVT cell of its size, whose footprint is the same, so no wire
# moves. A swap is kept only when the skew falls and setup and hold keep
# their margins, or what they had. Latencies are the late arrivals at the
# slow corner, macro clock pins left out.
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
eco_extract_apart 5_route.odb 5_4_eco_skew
eco_load 5_route.odb 0
eco_constraints 5_4_eco_skew 0
eco_report "before skew repair"

set clock [lindex [all_clocks] 0]
set registers {}
foreach pin [all_registers -clock_pins -clock $clock] {
  if {![string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}

proc skew_ends {} {
  global registers
  set low {}
  set high {}
  foreach pin $registers {
    set arrival [get_property $pin arrival_max_rise]
    if {$low eq "" || $arrival < [lindex $low 0]} {
      set low [list $arrival $pin]
    }
    if {$high eq "" || $arrival > [lindex $high 0]} {
      set high [list $arrival $pin]
    }
  }
  return [list [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $low 1] [lindex $high 1]]
}

# Tree buffers from the register up to the root, nearest first
proc tree_drivers {pin} {
  set drivers {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    foreach terminal [$net getITerms] {
      if {[$terminal isOutputSignal]} {
        set driver $terminal
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set instance [$driver getInst]
    if {![regexp {^(clkbuf_|delaybuf_)} [$instance getName]]} {
      break
    }
    lappend drivers $instance
    set iterm [$instance findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  return $drivers
}

proc slvt_master {instance} {
  set name [[$instance getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL other]} {
    return NULL
  }
  return [[ord::get_db] findMaster $other]
}

set target $::env(ECO_CLOCK_SKEW_TARGET)
set setup_floor [expr {min([sta::worst_slack_cmd max] * 1e12, $::env(ECO_SETUP_MARGIN))}]
set hold_floor [expr {min([sta::worst_slack_cmd min] * 1e12, $::env(ECO_HOLD_MARGIN))}]
set slew_count [sta::max_slew_violation_count]
set tried {}
set swapped 0
lassign [skew_ends] skew early late
utl::info FLW 990 [format "skew %.1f ps, %s to %s" $skew [get_full_name $early] [get_full_name $late]]

for {set round 1} {$round <= 20 && $skew > $target} {incr round} {
  set kept 0
  foreach instance [tree_drivers $late] {
    set name [$instance getName]
    set master [slvt_master $instance]
    if {[dict exists $tried $name] || $master eq "NULL"} {
      continue
    }
    dict set tried $name 1
    set before [$instance getMaster]
    $instance swapMaster $master
    lassign [skew_ends] new_skew new_early new_late
    if {$new_skew < $skew
        && [sta::worst_slack_cmd max] * 1e12 >= $setup_floor
        && [sta::worst_slack_cmd min] * 1e12 >= $hold_floor
        && [sta::max_slew_violation_count] <= $slew_count} {
      utl::info FLW 991 [format "%s to %s: skew %.1f to %.1f ps" $name [$master getName] $skew $new_skew]
      lassign [list $new_skew $new_early $new_late] skew early late
      incr swapped
      set kept 1
      break
    }
    $instance swapMaster $before
  }
  if {!$kept} {
    break
  }
}

utl::info FLW 992 [format "%d tree buffers swapped, skew %.1f ps (target %.1f), %s to %s" \
  $swapped $skew $target [get_full_name $early] [get_full_name $late]]
eco_report "after skew repair"
if {$swapped > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
