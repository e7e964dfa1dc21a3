# ============================================================================
# scan_stitch.tcl  Top scan chains stitched by clock domain and location
# ============================================================================

set block     [ord::get_db_block]
set database  [ord::get_db]
set buffer    [$database findMaster BUFx2_ASAP7_75t_L]
set chain_max $::env(SCAN_CHAIN_MAX)

# Chain ports
# The top's own chains are the scan inputs that no slice reads.
set ports {}
for {set index 0} {[set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend ports $index
  }
}
if {[llength $ports] == 0} {
  utl::error FLW 911 "no scan input is left for the top's chains"
}

# Scan flops by clock domain
set flops {}
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    dict set flops $instance 1
  }
}
set domains {}
foreach clock {clk_core clk_fabric} {
  set members {}
  foreach register [all_registers -clock $clock -cells] {
    set instance [sta::sta_to_db_inst $register]
    if {[dict exists $flops $instance]} {
      lappend members $instance
      dict unset flops $instance
    }
  }
  dict set domains $clock $members
}
if {[dict size $flops] > 0} {
  utl::error FLW 912 "[dict size $flops] scan flops have no clock of their own, [[lindex [dict keys $flops] 0] getName]"
}

# Chains for each domain
# Each domain takes as many chains as its flops need, and the spare chains
# go to the domain with the longest ones.
set share {}
dict for {clock members} $domains {
  dict set share $clock [expr {max(1, ([llength $members] + $chain_max - 1) / $chain_max)}]
}
while {[tcl::mathop::+ {*}[dict values $share]] < [llength $ports]} {
  set longest ""
  dict for {clock count} $share {
    set length [expr {double([llength [dict get $domains $clock]]) / $count}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr share $longest
}
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Core flops beyond the top's own chains
# The top has four chains of its own, and its core flops can fill more
# than the three that the fabric domain leaves (1,296 in run top-c10d64d).
# The rest, nearest first, go ahead of the first slice's chains, which share
# the core clock and have room below the chain limit. Their length comes from
# the slice's netlist.
set spill {}
set needed [tcl::mathop::+ {*}[dict values $share]]
if {$needed > [llength $ports]} {
  set others [expr {$needed - [dict get $share clk_core]}]
  set core_chains [expr {[llength $ports] - $others}]
  set core [dict get $domains clk_core]
  set excess [expr {[llength $core] - $core_chains * $chain_max}]
  if {$core_chains < 1 || $excess <= 0} {
    utl::error FLW 913 "the domains need $needed chains, [llength $ports] ports are left"
  }

  set slice [$block findInst u_slice_0]
  set slice_pins {}
  foreach terminal [$slice getITerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [[$terminal getMTerm] getName] -> index]} {
      lappend slice_pins [list $index $terminal]
    }
  }
  set slice_pins [lsort -integer -index 0 $slice_pins]
  set stream [open $::env(SLICE_VIEWS)/wcb_slice.v]
  set slice_flops [regexp -all -line {^\s*SDFH\w+\s} [read $stream]]
  close $stream
  set slice_length [expr {($slice_flops + [llength $slice_pins] - 1) / [llength $slice_pins]}]
  set per_chain [expr {($excess + [llength $slice_pins] - 1) / [llength $slice_pins]}]
  if {$slice_flops == 0 || $slice_length + $per_chain > $chain_max} {
    utl::error FLW 922 "the slice's chains of $slice_length flops have no room for $per_chain more"
  }

  # Nearest to the slice's scan inputs first
  lassign [centre [lindex $slice_pins 0 1]] pin_x pin_y
  set by_distance [lsort -integer -index 1 [lmap flop $core {
    lassign [centre $flop] x y
    list $flop [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }]]
  set spilled [lmap entry [lrange $by_distance 0 [expr {$excess - 1}]] { lindex $entry 0 }]
  dict set domains clk_core [lmap entry [lrange $by_distance $excess end] { lindex $entry 0 }]
  dict set share clk_core $core_chains
  for {set chain 0} {$chain < [llength $slice_pins]} {incr chain} {
    set part [lrange $spilled [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {[llength $part]} {
      lappend spill [list [lindex $slice_pins $chain 1] [lsort -integer -index 1 \
        [lmap flop $part { list $flop {*}[centre $flop] }]]]
    }
  }
  utl::info FLW 923 "$excess core flops go ahead of [llength $spill] chains of u_slice_0, $per_chain each,\
    on chains of $slice_length"
}


# Synthesis ties each constant port through a buffer from one tie cell.
# The port leaves that net; the buffer goes, and the tie cell once nothing
# else reads it.
proc release_constant {port} {
  set net [$port getNet]
  $port disconnect
  foreach terminal [$net getITerms] {
    set driver [$terminal getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input
      break
    }
  }
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 917 "[$port getName] was driven by [$driver getName], not by a tie"
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Each domain's flops are cut into chains from south to north. A chain goes
# north on its west half and comes back south on its east half, so both
# ends lie near the south pins. No chain may end on a synchronizer's first
# stage, whose output would then leave the domain through the scan port.
set orders {}
dict for {clock members} $domains {
  set count  [dict get $share $clock]
  set by_y   [lsort -integer -index 2 [lmap flop $members { list $flop {*}[centre $flop] }]]
  set length [expr {([llength $by_y] + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set part  [lrange $by_y [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set by_x  [lsort -integer -index 1 $part]
    set half  [expr {([llength $by_x] + 1) / 2}]
    set north [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set order [lmap entry [concat $north $south] { lindex $entry 0 }]
    set last  [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *first_stage* [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < 0 || [string match *first_stage* [[lindex $order $last] getName]]} {
      utl::error FLW 914 "chain of $clock holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    if {[llength $order] > $chain_max} {
      utl::error FLW 915 "a chain of $clock holds [llength $order] flops, more than $chain_max"
    }
    lappend orders [list $clock $order]
  }
}

# Stitching
foreach port_index $ports entry $orders {
  lassign $entry clock order

  # Scan-in port to the first flop, through a buffer beside the pin
  set port_in  [$block findBTerm "scan_in\[$port_index\]"]
  set in_net   [$port_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block [$port_in getName]]
    $port_in connect $in_net
  }
  set head_net [odb::dbNet_create $block "scan_chain_${port_index}_head"]
  set head     [odb::dbInst_create $block $buffer "scan_in_buffer_$port_index"]
  [$head findITerm A] connect $in_net
  [$head findITerm Y] connect $head_net
  $head setLocation {*}[centre $port_in]
  $head setPlacementStatus PLACED
  [[lindex $order 0] findITerm SI] connect $head_net

  # Flop to flop; SDFH has only QN, so every stage inverts
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set output   [$previous findITerm QN]
    set net      [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$previous getName]_scan"]
      $output connect $net
    }
    [[lindex $order $index] findITerm SI] connect $net
  }

  # Last flop to the scan-out port, through a buffer beside the pin, in
  # place of the tie cell
  set port_out [$block findBTerm "scan_out\[$port_index\]"]
  release_constant $port_out
  set out_net  [odb::dbNet_create $block [$port_out getName]]
  if {$out_net eq "NULL"} {
    utl::error FLW 918 "net [$port_out getName] is still in use"
  }
  $port_out connect $out_net
  set last     [lindex $order end]
  set tail_net [[$last findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "scan_chain_${port_index}_tail"]
    [$last findITerm QN] connect $tail_net
  }
  set tail [odb::dbInst_create $block $buffer "scan_out_buffer_$port_index"]
  [$tail findITerm A] connect $tail_net
  [$tail findITerm Y] connect $out_net
  $tail setLocation {*}[centre $port_out]
  $tail setPlacementStatus PLACED

  utl::info FLW 916 "scan chain $port_index: [llength $order] flops of $clock, ending at [$last getName]"
}

# Spilled core flops ahead of the slice's chains
foreach entry $spill {
  lassign $entry terminal flops
  set order [lmap item $flops { lindex $item 0 }]
  set feed [$terminal getNet]
  $terminal disconnect
  [[lindex $order 0] findITerm SI] connect $feed
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set net [[$previous findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$previous getName]_scan"]
      [$previous findITerm QN] connect $net
    }
    [[lindex $order $index] findITerm SI] connect $net
  }
  set last [lindex $order end]
  set net [[$last findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$last getName]_scan"]
    [$last findITerm QN] connect $net
  }
  $terminal connect $net
}
