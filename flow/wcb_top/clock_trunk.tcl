# ============================================================================
# clock_trunk.tcl  Core clock trunk up the column with channel taps
# ============================================================================

# The core clock runs from the strip up the column, one trunk buffer in each
# channel. Each channel has a tap for its slice's clock pin and one for the
# top registers nearest to it, and the strip has its own tap. The tree
# builder then builds only the register taps' nets and the fabric clock, and
# post_cts.tcl balances the taps.
set block    [ord::get_db_block]
set trunk    [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set tap      [[ord::get_db] findMaster $::env(TOP_TAP_BUFFER)]
set core_box [$block getCoreArea]

proc micron {value} {
  return [ord::microns_to_dbu $value]
}

proc add_buffer {master name input output x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# ----------------------------------------------------------------------------
# Sinks of the core clock
# ----------------------------------------------------------------------------

set port_net [[$block findBTerm clk_core] getNet]
set slice_pins {}
set register_pins {}
foreach terminal [$port_net getITerms] {
  if {![$terminal isInputSignal]} {
    continue
  }
  if {[[[$terminal getInst] getMaster] isBlock]} {
    dict set slice_pins [[$terminal getInst] getName] $terminal
  } else {
    lappend register_pins $terminal
  }
}
if {[dict size $slice_pins] != 8} {
  utl::error FLW 911 "clk_core reaches [dict size $slice_pins] slices, not 8"
}
foreach terminal [concat [dict values $slice_pins] $register_pins] {
  $terminal disconnect
}

# ----------------------------------------------------------------------------
# Tap places
# ----------------------------------------------------------------------------

# Taps stand at the middle of each channel, a little west of the slice
# clock pin, clear of the mid-column stage's region.
set first  [[$block findInst u_slice_0] getBBox]
set second [[$block findInst u_slice_1] getBBox]
set channel [expr {[$second yMin] - [$first yMax]}]
set tap_y(strip) [expr {([$core_box yMin] + [$first yMin] - $channel) / 2}]
for {set slice 0} {$slice < 8} {incr slice} {
  set box [[$block findInst u_slice_$slice] getBBox]
  set pin_box [[dict get $slice_pins u_slice_$slice] getBBox]
  set tap_x($slice) [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [micron 4]}]
  set tap_y($slice) [expr {[$box yMin] - $channel / 2}]
}
set root_box [[$block findBTerm clk_core] getBBox]
set tap_x(strip) [$root_box xMin]

# Each register joins the tap nearest to it in height.
foreach terminal $register_pins {
  lassign [[$terminal getInst] getLocation] x y
  set nearest strip
  set distance [expr {abs($y - $tap_y(strip))}]
  for {set slice 0} {$slice < 8} {incr slice} {
    if {abs($y - $tap_y($slice)) < $distance} {
      set nearest $slice
      set distance [expr {abs($y - $tap_y($slice))}]
    }
  }
  dict lappend groups $nearest $terminal
}

# ----------------------------------------------------------------------------
# Trunk and taps
# ----------------------------------------------------------------------------

# The trunk is fed at the channel of slice 3. An express run of buffers in
# the lower channels takes the clock there, and from it one chain goes
# north to slice 7 and one south to slice 0 and the strip. Every tap then
# shares the express run, so common path pessimism removal takes its
# delay out of every path between two taps, and the south chain's path
# (about 1.1 mm) stays within the north chain's (1.2 mm).
set hub 3
set ::clock_taps {}
set tree_nets {}
set root_net [add_net clock_root]
add_buffer $trunk clock_root_buffer $port_net $root_net $tap_x(strip) [expr {[$core_box yMin] + [micron 1]}]

set feed $root_net
for {set slice 0} {$slice < $hub} {incr slice} {
  set express_net [add_net clock_express_$slice]
  add_buffer $trunk clock_express_buffer_$slice $feed $express_net \
    [expr {$tap_x($slice) - [micron 6]}] $tap_y($slice)
  set feed $express_net
}

set trunk_order [list $hub]
for {set slice [expr {$hub + 1}]} {$slice < 8} {incr slice} {
  lappend trunk_order $slice
}
for {set slice [expr {$hub - 1}]} {$slice >= 0} {incr slice -1} {
  lappend trunk_order $slice
}
set hub_feed $feed
foreach slice $trunk_order {
  if {$slice == $hub} {
    set feed $hub_feed
  } elseif {$slice == $hub + 1} {
    set feed [$block findNet clock_trunk_$hub]
  } elseif {$slice == $hub - 1} {
    set feed [$block findNet clock_trunk_$hub]
  }
  set trunk_net [add_net clock_trunk_$slice]
  add_buffer $trunk clock_trunk_buffer_$slice $feed $trunk_net $tap_x($slice) $tap_y($slice)
  set feed $trunk_net

  set slice_net [add_net clock_slice_$slice]
  add_buffer $tap clock_slice_tap_$slice $trunk_net $slice_net \
    [expr {$tap_x($slice) + [micron 2]}] $tap_y($slice)
  [dict get $slice_pins u_slice_$slice] connect $slice_net
  lappend ::clock_taps [list slice_$slice clock_slice_tap_$slice [list u_slice_$slice/clk_core]]
}

# The strip's registers hang off the end of the south chain.
dict for {group pins} $groups {
  set feed [$block findNet clock_trunk_[expr {$group eq "strip" ? 0 : $group}]]
  set net [add_net clock_registers_$group]
  add_buffer $tap clock_register_tap_$group $feed $net $tap_x($group) \
    [expr {$tap_y($group) - [micron 1]}]
  set names {}
  foreach terminal $pins {
    $terminal connect $net
    lappend names [[$terminal getInst] getName]/[[$terminal getMTerm] getName]
  }
  lappend tree_nets clock_registers_$group
  lappend ::clock_taps [list registers_$group clock_register_tap_$group $names]
  utl::info FLW 912 "[llength $pins] registers on the core clock tap at $group"
}

# ----------------------------------------------------------------------------
# Tree builder settings
# ----------------------------------------------------------------------------

# The fabric clock gets a tree of its own in the strip.
lappend tree_nets [[[$block findBTerm clk_fabric] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST)]
