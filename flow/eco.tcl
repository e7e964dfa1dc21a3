# ============================================================================
# eco.tcl  Cell swaps on the routed database, with extracted parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

# The routed wires stay, and a swapped cell keeps its nets, so the extracted
# parasitics hold for every net the swaps touch. One SPEF serves both
# corners, since the kit has one set of extraction rules.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set block [ord::get_db_block]
set changed {}

proc drive {name} {
  if {![regexp {^(BUF|INV|SDFH)x(\d+)(f?)_ASAP7_75t_(\w+)$} $name -> kind strength fast flavor]} {
    return {}
  }
  return [list $kind $strength $flavor]
}

# Drivers of each family, weakest first
proc family {kind flavor} {
  set cells {}
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$flavor] {
    set name [get_name $cell]
    if {[llength [drive $name]] && ![string match *xp* $name]} {
      lappend cells [list $name [lindex [drive $name] 1] [get_property $cell area]]
    }
  }
  return [lsort -real -index 2 [lsort -unique -index 0 $cells]]
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Reported names hold brackets, which a pattern would read as a range.
proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

proc find_net {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set net [get_nets [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# Pins over the limit less the margin, at any corner, each with its slew
proc slew_violators {target} {
  set_max_transition $target [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+(-[\d.]+)} $line -> pin limit slew slack]} {
      if {![dict exists $pins $pin] || $slew > [dict get $pins $pin]} {
        dict set pins $pin [list $slew $limit]
      }
    }
  }
  return $pins
}

# A weak buffer, inverter or scan flop that drives a pin over the target is
# replaced by the smallest of its family whose drive exceeds the old one by
# the ratio of the slew to the target, with a fifth to spare, and the check
# is made again. Where the wire sets the slew, a stronger driver barely
# helps (BUFx5 to BUFx24 took one net from 1.26 to 1.17 times the target),
# so the pins over the target then get a buffer of their own at their
# centre. The extracted parasitics do not cover the split nets, so that
# round is the last; sign-off measures them again.
proc violating_nets {violators} {
  set nets {}
  dict for {pin entry} $violators {
    set net [get_nets -of_objects [find_pin $pin]]
    dict lappend nets [get_full_name $net] [list $pin [lindex $entry 0]]
  }
  return $nets
}

proc net_driver {name} {
  set driver [get_pins -of_objects [find_net $name] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return {}
  }
  return [get_cells -of_objects $driver]
}

if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  set target [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  for {set round 0} {$round < 3} {incr round} {
    set violators [slew_violators $target]
    utl::info FLW 960 [format "round %d: %d pins over %.1f ps" $round [dict size $violators] $target]
    set swapped 0
    dict for {name pins} [violating_nets $violators] {
      set cell [net_driver $name]
      if {$cell eq {}} {
        continue
      }
      set master [get_property $cell ref_name]
      set current [drive $master]
      if {$current eq {} || [lindex $current 1] > 2} {
        continue
      }
      lassign $current kind strength flavor
      set ratio [expr {[tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 1 }]] / $target}]
      set choice ""
      foreach candidate [family $kind $flavor] {
        lassign $candidate candidate_name candidate_strength
        if {$candidate_strength >= $strength * $ratio * 1.2 && $candidate_strength > $strength} {
          set choice $candidate_name
          break
        }
      }
      if {$choice eq ""} {
        continue
      }
      replace_cell $cell $choice
      dict set changed [sta::sta_to_db_inst $cell] 1
      utl::info FLW 963 [format "%s: %s to %s for a slew %.2f times the target" \
        [get_full_name $cell] $master $choice $ratio]
      incr swapped
    }
    if {$swapped == 0} {
      break
    }
  }

  set split 0
  dict for {name pins} [violating_nets [slew_violators $target]] {
    if {[net_driver $name] eq {}} {
      utl::warn FLW 961 "$name is over the slew target and has no single driver"
      continue
    }
    set loads [lmap pin $pins { lindex $pin 0 }]
    set xs {}
    set ys {}
    set load_pins [lmap load $loads { find_pin $load }]
    foreach pin $load_pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    incr split
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [find_net $name] -load_pins $load_pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_slew_buffer_$split -net_name eco_slew_net_$split
    # The new buffer drives the first load now; its name may carry a suffix.
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $load_pins 0]] \
                                         -filter "direction == output"]]
    dict set changed [sta::sta_to_db_inst $buffer] 1
    utl::info FLW 967 "$name: [llength $loads] pins over the target on a buffer of their own"
  }
}

# ----------------------------------------------------------------------------
# Hold at slice inputs
# ----------------------------------------------------------------------------

# A slice input short of hold at the fast corner whose net is a port buffer
# with one load gets the first of these cells that meets hold there and
# keeps setup at the slow corner, as after the tree, now on the routed
# wires. Endpoints are listed first, since a swap makes paths stale.
if {$::env(ECO_HOLD) == 1} {
  unset_dont_use [get_lib_cells */HB*xp67*]
  set margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
  set delay_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                   HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 50000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    lappend endpoints [get_property $path endpoint]
  }
  set swapped 0
  set short 0
  set skipped 0
  foreach endpoint $endpoints {
    if {[string first / [get_full_name $endpoint]] < 0} {
      incr skipped
      continue
    }
    set net [get_nets -of_objects $endpoint]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set buffer [get_cells -of_objects $driver]
    if {[get_property [get_cells -of_objects $endpoint] ref_name] ne "wcb_slice"
        || [llength $buffer] != 1 || ![regexp {^(BUF|HB)} [get_property $buffer ref_name]]
        || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
      incr skipped
      continue
    }
    set original [get_property $buffer ref_name]
    set chosen ""
    foreach cell $delay_cells {
      replace_cell $buffer $cell
      set hold  [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0] slack]
      set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack]
      if {$setup < 0} {
        break
      }
      set chosen $cell
      if {$hold >= $margin} {
        break
      }
    }
    if {$chosen eq ""} {
      set chosen $original
    }
    replace_cell $buffer $chosen
    if {$chosen ne $original} {
      dict set changed [sta::sta_to_db_inst $buffer] 1
      incr swapped
    }
    if {[get_property [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0] slack] < 0} {
      incr short
    }
  }
  utl::info FLW 964 "hold: $swapped port buffers swapped for delay cells, $short slice inputs still short, $skipped other endpoints left"

  # Other endpoints short of hold get a delay cell of their own beside the
  # pin, the first of the list that meets hold and keeps setup. An endpoint
  # with less setup slack than the smallest cell's delay is left alone.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 50000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path endpoint]
    if {[string first / [get_full_name $endpoint]] >= 0
        && [get_property [get_cells -of_objects $endpoint] ref_name] ne "wcb_slice"
        && [get_property $endpoint direction] eq "input"} {
      lappend endpoints $endpoint
    }
  }
  set inserted 0
  set left 0
  foreach endpoint $endpoints {
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack]
    if {$setup < 20e-12} {
      incr left
      continue
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $endpoint]] getLocation] x y
    incr inserted
    insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $endpoint \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_buffer_$inserted -net_name eco_hold_net_$inserted
    set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $endpoint] \
                                         -filter "direction == output"]]
    set chosen [lindex $delay_cells 0]
    foreach cell $delay_cells {
      replace_cell $buffer $cell
      set hold  [get_property [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0] slack]
      set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -to $endpoint] 0] slack]
      if {$setup < 0} {
        break
      }
      set chosen $cell
      if {$hold >= $margin} {
        break
      }
    }
    replace_cell $buffer $chosen
    dict set changed [sta::sta_to_db_inst $buffer] 1
  }
  utl::info FLW 970 "hold: $inserted delay cells inserted at other endpoints, $left left without setup slack"
}

# ----------------------------------------------------------------------------
# Legalization and routing of the swapped cells
# ----------------------------------------------------------------------------

utl::info FLW 965 "[dict size $changed] cells swapped"
if {[dict size $changed] > 0} {
  global_route -start_incremental
  remove_fillers

  # Only the swapped cells move.
  set locked {}
  foreach instance [$block getInsts] {
    if {![dict exists $changed $instance] && [$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  check_placement

  # The swapped cells' nets are routed again.
  set rerouted 0
  foreach instance [dict keys $changed] {
    foreach terminal [$instance getITerms] {
      set net [$terminal getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  utl::info FLW 966 "$rerouted nets routed again"
  global_route -end_incremental

  # Detailed routing can stop on a pin of an untouched net that it finds
  # without an access point (DRT-1231). That net's wire is taken up too and
  # the route run again.
  set route_log $::env(REPORTS_DIR)/eco_route.log
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {tee -file $route_log {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1}} message]
    if {!$failed} {
      break
    }
    set stream [open $route_log]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$attempt == 3 || [llength $pins] == 0} {
      utl::error FLW 968 "detailed routing failed: $message"
    }
    foreach {match name} $pins {
      set slash [string last / $name]
      set instance [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set net [[$instance findITerm [string range $name [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::warn FLW 969 "[$net getName] routed again, since $name had no access point"
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
