# ============================================================================
# post_cts.tcl  Tap balancing, port budgets and repair after the tree
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Slice clock arrival
# ----------------------------------------------------------------------------

# The slice views give the mean clock arrival at the slice's registers from
# its clock pin. The view's own clock tree arcs give the latest sink, 93 ps
# later, and balancing to that put the top's registers late.
if {![file readable $::env(SLICE_CLOCK_ARRIVAL)]} {
  utl::error FLW 920 "no slice clock arrival $::env(SLICE_CLOCK_ARRIVAL)"
}
set stream [open $::env(SLICE_CLOCK_ARRIVAL)]
set insertion [string trim [read $stream]]
close $stream
utl::info FLW 921 [format "slice mean clock arrival %.1f ps at the slow corner" $insertion]

# ----------------------------------------------------------------------------
# Tap latencies
# ----------------------------------------------------------------------------

# A tap's latency is the mean arrival at its sinks at the slow corner. A
# slice counts with its registers' mean arrival, so that its registers and the
# top's stand at the same time.
proc tap_latency {pins extra} {
  set times {}
  foreach name $pins {
    set pin [get_pins $name]
    set vertex [lindex [$pin vertices] 0]
    set arrival [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $arrival clk_core slow]} {
      utl::error FLW 922 "no clk_core arrival at $name"
    }
    lappend times [expr {[sta::time_sta_ui [dict get $arrival clk_core slow]] + $extra}]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc measure_taps {insertion} {
  estimate_parasitics -placement

  # Arrivals are searched only on demand.
  sta::worst_slack_cmd max
  set latencies {}
  foreach entry $::clock_taps {
    lassign $entry name buffer pins
    set extra [expr {[string match slice_* $name] ? $insertion : 0.0}]
    dict set latencies $name [tap_latency $pins $extra]
  }
  return $latencies
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Early taps get a chain of delay buffers ahead of the tap buffer, sized in
# rounds from the measured delay of one buffer. The target is the latest tap
# before balancing. Counts are rounded to the nearest, so every tap ends
# within half a buffer of the target either way; rounded down, one tap was
# left 14.7 ps early (run signoff-f70d5f8).
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)]
set step 22.0
set added {}
set_propagated_clock [all_clocks]

set latencies [measure_taps $insertion]
dict for {name latency} $latencies {
  utl::info FLW 926 [format "core clock tap %-14s %7.1f ps before balancing" $name $latency]
}
set target [tcl::mathfunc::max {*}[dict values $latencies]]

for {set round 0} {$round < 5} {incr round} {
  set latencies [measure_taps $insertion]
  set inserted 0
  foreach entry $::clock_taps {
    lassign $entry name buffer pins
    set deficit [expr {$target - [dict get $latencies $name]}]
    set count [expr {int(round($deficit / $step))}]
    if {$count < 1} {
      continue
    }
    set tap [$block findInst $buffer]
    set input [$tap findITerm A]
    set feed [$input getNet]
    $input disconnect
    lassign [$tap getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      dict incr added $name
      set index [dict get $added $name]
      set net [odb::dbNet_create $block ${buffer}_delay_${index}_net]
      $net setSigType CLOCK
      set delay [odb::dbInst_create $block $delay_master ${buffer}_delay_$index]
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      set feed $net
    }
    $input connect $feed
    dict set pending $name [list $count [dict get $latencies $name]]
    incr inserted $count
  }
  if {$inserted == 0} {
    break
  }

  # The step follows what the buffers of this round gave.
  set latencies [measure_taps $insertion]
  set gains {}
  dict for {name entry} $pending {
    lassign $entry count before
    lappend gains [expr {([dict get $latencies $name] - $before) / $count}]
  }
  set step [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  set pending {}
  utl::info FLW 923 [format "round %d: %d delay buffers, %.1f ps each" $round $inserted $step]
}

set latencies [measure_taps $insertion]
dict for {name latency} $latencies {
  utl::info FLW 924 [format "core clock tap %-14s %7.1f ps" $name $latency]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $latencies]] - [tcl::mathfunc::min {*}[dict values $latencies]]}]
utl::info FLW 925 [format "core clock taps within %.1f ps, %d delay buffers" $spread \
  [tcl::mathop::+ 0 {*}[dict values $added]]]
detailed_placement

# Legalization moves the chains' buffers off their tap, so the taps are
# measured once more.
set latencies [measure_taps $insertion]
set spread [expr {[tcl::mathfunc::max {*}[dict values $latencies]] - [tcl::mathfunc::min {*}[dict values $latencies]]}]
utl::info FLW 929 [format "core clock taps within %.1f ps after legalization" $spread]

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Port inputs into the slices reach the slice's input register through one
# port buffer. Their delays count from a top register's clock, with 5% OCV
# on both clock paths and no credit for the trunk that they share, so at the
# fast corner they need hold delay. Hold repair takes the HB delay cells,
# which the platform bars with the other small cells, and may add up to one
# cell for every two instances of the top (taps included).
unset_dont_use [get_lib_cells */HB*xp67*]

repair_timing_helper -max_buffer_percent 50

# ----------------------------------------------------------------------------
# Port buffers of slice inputs left short of hold
# ----------------------------------------------------------------------------

# Hold repair leaves slice inputs short that have setup slack to spare. Each such input's port buffer becomes the first of
# these cells that meets hold at the fast corner and keeps setup at the
# slow one.
# Slacks and bounds below are in the libraries' time unit, ps. Hold inside
# a slice reads worse in flat timing than through the slice's view (-7.2
# against -1.5 ps at probe_in_valid of u_slice_0, run top-42171ee), so
# these inputs aim 6 ps above the flow's margin.
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 6.0}]
set delay_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                 HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R}
set swapped 0
set short 0
# Paths found before a swap are stale after it, so the endpoints are
# listed first.
# Worst slack at a pin, or "none" where no path of that kind reaches it
proc path_slack {kind corner pin} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -to $pin]
  if {[llength $paths] == 0} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

set endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20000 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend endpoints [get_property $path endpoint]
}
foreach endpoint $endpoints {
  set cell [get_cells -quiet -of_objects $endpoint]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "wcb_slice"} {
    continue
  }

  # Inputs that are timed for hold only (the scan inputs in the functional
  # modes) are left as they are.
  if {[path_slack max slow $endpoint] eq "none"} {
    continue
  }
  set drivers [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"]
  set buffer [get_cells -of_objects $drivers]
  if {[llength $buffer] != 1 || ![regexp {^(BUF|HB)} [get_property $buffer ref_name]]
      || [llength [get_pins -of_objects [get_nets -of_objects $drivers] -filter "direction == input"]] != 1} {
    continue
  }
  set original [get_property $buffer ref_name]
  set chosen ""
  foreach cell $delay_cells {
    replace_cell $buffer $cell
    set hold  [path_slack min fast $endpoint]
    set setup [path_slack max slow $endpoint]
    if {$setup < 0} {
      break
    }
    set chosen $cell
    if {$hold >= $hold_margin} {
      break
    }
  }
  if {$chosen eq ""} {
    set chosen $original
  }
  replace_cell $buffer $chosen
  if {$chosen ne $original} {
    incr swapped
  }
  if {[path_slack min fast $endpoint] < 0} {
    incr short
  }
}
utl::info FLW 927 "$swapped slice input port buffers swapped for delay cells, $short still short of hold"

# ----------------------------------------------------------------------------
# Top registers behind input ports
# ----------------------------------------------------------------------------

# The release port's registers take their ports with no logic in front.
# Hold repair stalled on them (-32.9 ps at u_release.ack_ready_q, run
# trial-5e72ab8) with setup above +120 ps at the slow corner, so each such
# register gets a chain of delay cells of its own at its D pin, the first
# of these chains that meets the hold margin above and keeps 10 ps of
# setup. A chain ahead of the register leaves the port's other sinks as
# they are. With 20 ps kept at this estimate, the registers read hold
# -9.4 ps and setup +45.8 ps after extraction (run top-42171ee).
set setup_margin 10.0
set register_delays {
  {BUFx2_ASAP7_75t_L}
  {HB1xp67_ASAP7_75t_L}
  {HB2xp67_ASAP7_75t_L}
  {HB3xp67_ASAP7_75t_L}
  {HB4xp67_ASAP7_75t_L}
  {HB4xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L}
  {HB4xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
  {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
  {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
  {HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
}

# Puts a chain of the given cells between a sink pin and its net, and
# returns the chain's instances.
proc find_iterm {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  if {$iterm eq "NULL" || $iterm eq ""} {
    utl::error FLW 933 "no instance pin $pin_name"
  }
  return $iterm
}

proc isolate_sink {pin_name cells} {
  set block [ord::get_db_block]
  set iterm [find_iterm $pin_name]
  set feed [$iterm getNet]
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  regsub -all {[^A-Za-z0-9_]} [$inst getName] _ base
  $iterm disconnect
  set chain {}
  foreach cell $cells {
    set index [llength $chain]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${base}_hold_$index]
    set net [odb::dbNet_create $block ${base}_hold_${index}_net]
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend chain $delay
    set feed $net
  }
  $iterm connect $feed
  return $chain
}

proc remove_chain {pin_name chain} {
  set iterm [find_iterm $pin_name]
  set feed [[[lindex $chain 0] findITerm A] getNet]
  $iterm disconnect
  foreach delay $chain {
    set net [[$delay findITerm Y] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
  }
  $iterm connect $feed
}

proc endpoint_slacks {name} {
  return [list [path_slack min fast $name] [path_slack max slow $name]]
}

# A timing query frees the paths of the one before it, so the ends are
# listed before any is looked at.
set candidates {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20000 \
                -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend candidates [list [get_property $path endpoint] [get_property $path startpoint]]
}
set endpoints {}
foreach candidate $candidates {
  lassign $candidate endpoint start
  set cell [get_cells -quiet -of_objects $endpoint]
  if {[llength $cell] == 1
      && [get_property $cell ref_name] ne "wcb_slice"
      && [get_property $endpoint lib_pin_name] eq "D"
      && [llength [get_ports -quiet [get_full_name $start]]] == 1
      && [path_slack max slow $endpoint] ne "none"} {
    lappend endpoints [get_full_name $endpoint]
  }
}
set inserted 0
set short 0
foreach name $endpoints {
  set chosen {}
  foreach cells $register_delays {
    set chain [isolate_sink $name $cells]
    lassign [endpoint_slacks $name] hold setup
    remove_chain $name $chain
    if {$setup < $setup_margin} {
      break
    }
    set chosen $cells
    if {$hold >= $hold_margin} {
      break
    }
  }
  if {$chosen eq {}} {
    continue
  }
  isolate_sink $name $chosen
  incr inserted [llength $chosen]
}
foreach name $endpoints {
  if {[lindex [endpoint_slacks $name] 0] < $hold_margin} {
    incr short
  }
}
utl::info FLW 930 "$inserted delay cells ahead of [llength $endpoints] top registers behind input ports, $short still short of hold"

# In shift mode the fabric reset pin reaches its synchronizer's first stage
# from an input delay of zero, and missed hold there by 4.0 ps at the fast
# corner (run top-57004d5). The flow times the functional modes only, where
# hold from the reset pins is not checked, so that stage gets one HB1 cell.
set stages [get_pins -quiet u_ahb.u_reset_sync.u_sync.first_stage*/D]
if {[llength $stages] != 1} {
  utl::error FLW 931 "no single first stage of the fabric reset synchronizer"
}
isolate_sink [get_full_name $stages] {HB1xp67_ASAP7_75t_L}
utl::info FLW 932 "fabric reset synchronizer's first stage behind HB1xp67"

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing layers of the register trees
# ----------------------------------------------------------------------------

# Clock nets route on M6 and M7, as the trunk's balancing assumes. The
# trees that the builder hangs below the register taps are dense in the
# strip, and held to M6 and M7 the via stacks of their buffers overflowed
# global routing there (clknet_0_clk_fabric, usage 200 against a capacity of
# 22 in one cell), so those nets are marked as signal nets. Global routing
# takes them as clock nets again all the same, and their inner nets route
# on M6 and M7, without overflow in run top-6dd6d19.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match clknet_* [$net getName]]} {
    $net setSigType SIGNAL
    incr released
  }
}
utl::info FLW 928 "$released register tree nets route on the signal layers"
