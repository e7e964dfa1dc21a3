# ============================================================================
# reset_trunk.tcl  Repeater chains of the core reset and BIST mode
# ============================================================================

# The synchronized core reset and BIST mode leave the middle of the column
# and reach the hold registers of every slice port and of the strip in one
# cycle. Buffered by the flow's repair, each net became a chain of about 30
# repeaters, legalized off the slices into the channels and the west
# port-buffer column, so the net ran back and forth between them on the
# lower layers: 1,148 ps from the synchronizer to u_port_0 at the global
# route's estimate, 352 ps short (run signoff-dd154e7). Here each net gets
# one repeater per channel, all at the driver's x, so every hop crosses one
# slice straight on M7, the only layer free over a slice in that direction,
# and the nets between the repeaters are kept from the resizer. Each sink
# joins the hop that ends in the channel nearest to it; the strip's sinks
# join the first channel's.
set block [ord::get_db_block]
set repeater [[ord::get_db] findMaster $::env(TOP_RESET_BUFFER)]
if {$repeater eq "NULL"} {
  utl::error FLW 960 "no cell $::env(TOP_RESET_BUFFER) for the reset repeaters"
}

set first  [[$block findInst u_slice_0] getBBox]
set second [[$block findInst u_slice_1] getBBox]
set channel [expr {[$second yMin] - [$first yMax]}]
for {set slice 0} {$slice < 8} {incr slice} {
  set box [[$block findInst u_slice_$slice] getBBox]
  set channel_y($slice) [expr {[$box yMin] - $channel / 2}]
}

proc nearest_channel {y} {
  upvar channel_y channel_y
  set nearest 0
  for {set slice 1} {$slice < 8} {incr slice} {
    if {abs($y - $channel_y($slice)) < abs($y - $channel_y($nearest))} {
      set nearest $slice
    }
  }
  return $nearest
}

# A channel's sinks hang from a buffer of their own at the hop's end, in
# the channel at the repeaters' x, so that the hop's net ends at one pin
# and the local net is left to the resizer. Fed straight from the hop, the
# port hold logic of u_port_0 in the west port-buffer column, 40 um from
# the repeaters' x, saw a slew of 0.3965 ns at the slow corner (run
# top-42171ee). A buffer at the sinks' centroid moved the hop's end there
# too, since channel 0 has one BIST mode sink: 346 ps at the global
# route's estimate (run top-7541334).
set local_buffer [[ord::get_db] findMaster $::env(TOP_RESET_LOCAL_BUFFER)]
if {$local_buffer eq "NULL"} {
  utl::error FLW 964 "no cell $::env(TOP_RESET_LOCAL_BUFFER) for the reset sink buffers"
}

proc connect_local {name channel feed terminals x y} {
  upvar block block local_buffer local_buffer
  set cell [odb::dbInst_create $block $local_buffer ${name}_local_buffer_$channel]
  set net [odb::dbNet_create $block ${name}_local_$channel]
  [$cell findITerm A] connect $feed
  [$cell findITerm Y] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  foreach terminal $terminals {
    $terminal disconnect
    $terminal connect $net
  }
}

foreach name {core_reset_sync core_mbist_sync} {
  set root [$block findNet $name]
  if {$root eq "NULL"} {
    utl::error FLW 961 "no net $name"
  }
  set driver ""
  set sinks {}
  foreach terminal [$root getITerms] {
    if {[$terminal isOutputSignal]} {
      lappend driver $terminal
    } else {
      lappend sinks $terminal
    }
  }
  if {[llength $driver] != 1 || [llength [$root getBTerms]] != 0} {
    utl::error FLW 962 "net $name has [llength $driver] drivers and [llength [$root getBTerms]] ports"
  }
  lassign [[$driver getInst] getLocation] x y
  set home [nearest_channel $y]

  # Sinks by channel
  set groups [dict create]
  foreach terminal $sinks {
    lassign [[$terminal getInst] getLocation] sink_x sink_y
    dict lappend groups [nearest_channel $sink_y] $terminal
  }

  # One chain towards each end of the column. The repeater in channel c
  # drives the hop to the next channel, whose sinks and repeater it feeds.
  set added 0
  set kept {}
  foreach direction {south north} step {-1 1} {
    set feed $root
    set from $home
    for {set to [expr {$home + $step}]} {$to >= 0 && $to < 8} {incr to $step} {
      # A cell and a net of one name break the netlist's readers.
      set cell [odb::dbInst_create $block $repeater ${name}_${direction}_repeater_$from]
      set net [odb::dbNet_create $block ${name}_${direction}_$to]
      [$cell findITerm A] connect $feed
      [$cell findITerm Y] connect $net
      $cell setLocation $x [expr {round($channel_y($from))}]
      $cell setPlacementStatus PLACED
      if {[dict exists $groups $to]} {
        connect_local $name $to $net [dict get $groups $to] $x [expr {round($channel_y($to))}]
      }
      lappend kept $net
      set feed $net
      set from $to
      incr added
    }
  }
  foreach net $kept {
    $net setDoNotTouch 1
  }
  set local [expr {[dict exists $groups $home] ? [llength [dict get $groups $home]] : 0}]
  utl::info FLW 963 "$name: $added repeaters at x = [format %.1f [ord::dbu_to_microns $x]] um from channel $home, [llength $sinks] sinks, $local of them at the driver"
}
