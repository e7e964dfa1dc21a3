# ============================================================================
# post_cts.tcl  Macro clocks, port budgets and repair after the tree
# ============================================================================

proc net_driver {net} {
  foreach terminal [$net getITerms] {
    if {[$terminal isOutputSignal]} {
      return [$terminal getInst]
    }
  }
  return NULL
}

proc is_tree_buffer {instance} {
  return [expr {$instance ne "NULL" && [regexp {^(BUF|CKINV|INV)} [[$instance getMaster] getName]]}]
}

proc tree_root {net} {
  while {[is_tree_buffer [set driver [net_driver $net]]]} {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Leaf buffers of the register tree
set leaf_buffers {}
foreach instance [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} {
    continue
  }
  set driver [net_driver [[$instance findITerm CLK] getNet]]
  if {[is_tree_buffer $driver] && $driver ni $leaf_buffers} {
    lappend leaf_buffers $driver
  }
}

# Each macro gets a clock buffer of its own beside its clock pins, fed from
# the net that feeds the nearest leaf buffer of its former clock net. The
# macro then sits at the depth of the flops around it, and its two 25 fF pins
# load no leaf net.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

# VDD straps on M5, by their left edges. A macro clock buffer draws more
# current than any cell around it, and placed between two straps it dropped
# 4 mV along the rail, so it stands between a VDD and VSS strap pair.
set strap_edges {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
      lappend strap_edges [$box xMin]
    }
  }
}
set strap_edges [lsort -integer -unique $strap_edges]
set strap_width   [ord::microns_to_dbu 0.12]
set strap_spacing [ord::microns_to_dbu 0.072]
set macros {}
foreach entry $::macro_clock_pins {
  lassign $entry terminal root
  dict lappend macros [$terminal getInst] [list $terminal $root]
}
dict for {macro pins} $macros {
  lassign [lindex $pins 0] -> root
  set box [$macro getBBox]
  set pin_x [$box xMin]
  set pin_y [expr {[string match *MX [$macro getOrient]] ? [$box yMin] : [$box yMax]}]

  set feed $root
  set best_distance ""
  foreach buffer $leaf_buffers {
    set input [[$buffer findITerm A] getNet]
    if {[tree_root $input] ne $root} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set feed $input
      set best_distance $distance
    }
  }

  set name   [string map {.u_macro "" . _} [$macro getName]]_clock
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net    [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [lindex $pin 0] connect $net
  }
  set buffer_x [expr {$pin_x - [$master getWidth]}]
  set best_x $buffer_x
  foreach edge $strap_edges {
    set centred [expr {$edge + $strap_width + $strap_spacing / 2 - [$master getWidth] / 2}]
    if {$centred <= $buffer_x} {
      set best_x $centred
    }
  }
  $buffer setLocation $best_x $pin_y
  $buffer setPlacementStatus PLACED
}
puts "Macro clock buffers on the register tree: [dict size $macros]"

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

# The platform bars the HB delay cells with the other small cells; hold
# repair at the 1,296 macro inputs needs them.
unset_dont_use [get_lib_cells */HB*xp67*]

repair_timing_helper
detailed_placement
check_placement -verbose
