# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location after global placement
# ============================================================================

set block      [ord::get_db_block]
set database   [ord::get_db]
set buffer     [$database findMaster BUFx2_ASAP7_75t_L]
set chain_max  $::env(SCAN_CHAIN_MAX)

# Chain ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

# Scan flops and their clock domain
set flops {}
foreach instance [$block getInsts] {
  if {[string match SDFH* [[$instance getMaster] getName]]} {
    lappend flops $instance
  }
}
set clocked {}
foreach register [all_registers -clock clk_core -cells] {
  dict set clocked [sta::sta_to_db_inst $register] 1
}
foreach flop $flops {
  if {![dict exists $clocked $flop]} {
    error "[$flop getName] is not clocked by clk_core"
  }
}
set length [expr {([llength $flops] + $chains - 1) / $chains}]
if {$length > $chain_max} {
  error "[llength $flops] flops need chains of $length, more than $chain_max"
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains run in columns from west to east, in the order of the scan ports
# on the south edge. Each column goes north on its west half and comes back
# south on its east half, so both ends lie near the south pins.
set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]

for {set chain 0} {$chain < $chains} {incr chain} {
  set column [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half   [expr {([llength $column] + 1) / 2}]
  set north  [lsort -integer -increasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
  set south  [lsort -integer -decreasing -index 2 [lrange $column $half end]]
  set order  [lmap entry [concat $north $south] { lindex $entry 0 }]

  # Scan-in port to the first flop, through a buffer beside the pin
  set port_in  [$block findBTerm "scan_in\[$chain\]"]
  set in_net   [$port_in getNet]
  set head_net [odb::dbNet_create $block "scan_chain_${chain}_head"]
  set head     [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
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
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$port_out getNet]
  foreach terminal [$out_net getITerms] {
    set driver [$terminal getInst]
    $terminal disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set last     [lindex $order end]
  set tail_net [[$last findITerm QN] getNet]
  if {$tail_net eq "NULL"} {
    set tail_net [odb::dbNet_create $block "scan_chain_${chain}_tail"]
    [$last findITerm QN] connect $tail_net
  }
  set tail [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$tail findITerm A] connect $tail_net
  [$tail findITerm Y] connect $out_net
  $tail setLocation {*}[centre $port_out]
  $tail setPlacementStatus PLACED
}

puts "Scan stitch: [llength $flops] flops in $chains chains of at most $length"
