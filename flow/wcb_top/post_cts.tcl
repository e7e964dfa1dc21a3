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
# before balancing. The first step is set above the buffer's delay, so that
# no tap overshoots it, since an overshoot would move every other tap too.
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
    set count [expr {int(floor($deficit / $step))}]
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
      set net [odb::dbNet_create $block ${buffer}_delay_$index]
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

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Port inputs into the slices reach the slice's input register through one
# port buffer, while 5% OCV applies to the clock paths on both sides from
# the trunk's hub. Their hold repair takes the HB delay cells, which the
# platform bars with the other small cells, and may add up to one cell for
# every two instances of the top (taps included).
unset_dont_use [get_lib_cells */HB*xp67*]

repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
