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

set needed [tcl::mathop::+ {*}[dict values $share]]
if {$needed > [llength $ports]} {
  utl::error FLW 913 "the domains need $needed chains, [llength $ports] ports are left"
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

  # The SDCs time the last scan port pair on the fabric clock.
  if {($clock eq "clk_fabric") != ($port_index == [lindex $ports end])} {
    utl::error FLW 944 "scan chain $port_index holds flops of $clock, but the SDCs time\
      only scan port [lindex $ports end] on clk_fabric"
  }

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
