# ============================================================================
# clock_trunk.tcl  Core clock trunk up the column with channel taps
# ============================================================================

# The core clock reaches every channel through a tree of equal branches in
# the west port-buffer column. Each channel has a tap for its slice's clock
# pin and one for the top registers nearest to it, and the strip has its own
# tap. The tree builder then builds only the register taps' nets and the
# fabric clock, and post_cts.tcl balances the taps.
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

# An express run takes the clock from the port up the east port-buffer
# column to the middle of the column, where a tree of equal branches fans
# it out to the eight channels: a relay stage, two branches at the middle
# of each half, four at the middle of each pair of channels and a channel
# buffer in each channel. Every channel is reached through the same stages
# and the same wire length, so the channel clocks agree at every corner.
# The taps then differ only by what hangs below them, and the balancing
# chains stay short. A trunk fed from one end needed chains of up to 440 ps
# there, and their cells, slower than the trunk at the slow corner by a
# factor that the fast corner does not share, left the slice pins 90 ps
# apart at the fast corner (run top-c10d64d). The express run shares no
# column with the tree: beside the south half's branches, it left them up to
# 50 ps a stage slower than the north half's after routing, and the south
# slices 115 ps late (run signoff-f70d5f8).
set ::clock_taps {}
set tree_nets {}
set column_x  [expr {([$core_box xMin] + [$first xMin]) / 2}]
set express_x [expr {([$first xMax] + [$core_box xMax]) / 2}]
set middle_y  [expr {($tap_y(3) + $tap_y(4)) / 2}]

set root_net [add_net clock_root]
add_buffer $trunk clock_root_buffer $port_net $root_net $tap_x(strip) [expr {[$core_box yMin] + [micron 1]}]

set express_stages 3
set start_y [expr {[$core_box yMin] + [micron 1]}]
set feed $root_net
for {set stage 1} {$stage <= $express_stages} {incr stage} {
  set y [expr {$start_y + ($middle_y - $start_y) * $stage / ($express_stages + 1)}]
  set express_net [add_net clock_express_$stage]
  add_buffer $trunk clock_express_buffer_$stage $feed $express_net $express_x $y
  set feed $express_net
}
set tree_net [add_net clock_tree]
add_buffer $trunk clock_tree_root $feed $tree_net $column_x $middle_y

# Branch points, from the root down. Each entry is a name, its height and
# the branch that feeds it.
set half_span [expr {($tap_y(4) - $tap_y(0)) / 2}]
set points {}
foreach side {south north} sign {-1 1} {
  lappend points [list relay_$side [expr {$middle_y + $sign * $half_span / 2}] tree]
  lappend points [list branch_$side [expr {$middle_y + $sign * $half_span}] relay_$side]
}
foreach pair {0 1 2 3} {
  set low  [expr {2 * $pair}]
  set high [expr {2 * $pair + 1}]
  set half [expr {$pair < 2 ? "south" : "north"}]
  lappend points [list branch_pair_$pair [expr {($tap_y($low) + $tap_y($high)) / 2}] branch_$half]
}
foreach entry $points {
  lassign $entry name y parent
  set net [add_net clock_$name]
  add_buffer $trunk clock_${name}_buffer [$block findNet clock_$parent] $net $column_x $y
}
for {set slice 0} {$slice < 8} {incr slice} {
  set channel_net [add_net clock_channel_$slice]
  add_buffer $trunk clock_channel_buffer_$slice [$block findNet clock_branch_pair_[expr {$slice / 2}]] \
    $channel_net [expr {$tap_x($slice) - [micron 6]}] $tap_y($slice)

  set slice_net [add_net clock_slice_$slice]
  add_buffer $tap clock_slice_tap_$slice $channel_net $slice_net \
    [expr {$tap_x($slice) + [micron 2]}] $tap_y($slice)
  [dict get $slice_pins u_slice_$slice] connect $slice_net
  lappend ::clock_taps [list slice_$slice clock_slice_tap_$slice [list u_slice_$slice/clk_core]]
}

# The strip's registers hang off the first channel's buffer.
dict for {group pins} $groups {
  set feed [$block findNet clock_channel_[expr {$group eq "strip" ? 0 : $group}]]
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

# Trunk wires keep a free track on each side, so that no neighbour's
# coupling slows one branch more than another.
create_ndr -name clock_trunk -spacing {M6 0.096 M7 0.096} -width {M6 0.032 M7 0.032}
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clock_(root|express_\d+|tree|relay_\w+|branch_\w+|channel_\d+)$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
utl::info FLW 943 "$trunk_nets trunk nets with double spacing"

# ----------------------------------------------------------------------------
# Tree builder settings
# ----------------------------------------------------------------------------

# The fabric clock gets a tree of its own in the strip.
lappend tree_nets [[[$block findBTerm clk_fabric] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST)]
