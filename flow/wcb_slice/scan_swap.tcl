# ============================================================================
# scan_swap.tcl  Functional flops replaced by their scan twins
# ============================================================================

set block    [ord::get_db_block]
set database [ord::get_db]
set scan_en  [[$block findBTerm scan_en] getNet]

# DFFHQNx* to SDFHx*: same drive, same D and QN polarity. SI stays open
# until the chains are stitched after global placement.
set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {![regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavor]} {
    error "[$flop getName]: $master_name has no scan twin"
  }
  set scan_master [$database findMaster SDFH${drive}_$flavor]

  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

puts "Scan swap: $swapped flops replaced by SDFH"
