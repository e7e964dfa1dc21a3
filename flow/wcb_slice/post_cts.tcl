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

# VDD straps on M5, by their left edges and the rows that they cover. A
# macro clock buffer draws more current than any cell around it, and placed
# between two straps it dropped 4 mV along the rail, so it stands between a
# VDD and VSS strap pair. Straps stop at the macro halos, so only a strap
# that spans the buffer's row counts.
set core_x     [[$block getCoreArea] xMin]
set core_y     [[$block getCoreArea] yMin]
set site       [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set straps {}
foreach wire [[$block findNet VDD] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
      set first_row [expr {$core_y + (([$box yMin] - $core_y + $row_height - 1) / $row_height) * $row_height}]
      set last_row  [expr {$core_y + (([$box yMax] - $core_y) / $row_height - 1) * $row_height}]
      if {$last_row >= $first_row} {
        lappend straps [list [$box xMin] $first_row $last_row]
      }
    }
  }
}
set strap_width   [ord::microns_to_dbu 0.12]
set strap_spacing [ord::microns_to_dbu 0.072]

# Rows, with the taps and other fixed cells that a buffer must not overlap
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set fixed_boxes {}
foreach instance [$block getInsts] {
  if {[$instance getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$instance getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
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
  set buffer_y [expr {$core_y + (($pin_y - $core_y) / $row_height) * $row_height}]
  set width [$master getWidth]
  set best ""
  foreach strap $straps {
    lassign $strap edge first_row last_row
    set centred [expr {$edge + $strap_width + $strap_spacing / 2 - $width / 2}]
    set centred [expr {$core_x + round(double($centred - $core_x) / $site_width) * $site_width}]
    if {$centred > $buffer_x} {
      continue
    }
    foreach row $rows {
      lassign $row y low high orient
      if {$y < $first_row || $y > $last_row || $centred < $low || $centred + $width > $high} {
        continue
      }
      set distance [expr {($buffer_x - $centred) + abs($y - $buffer_y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
      }
      set free 1
      foreach fixed $fixed_boxes {
        lassign $fixed x0 y0 x1 y1
        if {$x0 < $centred + $width + $site_width && $x1 > $centred - $site_width
            && $y0 < $y + $row_height && $y1 > $y} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $distance $centred $y $orient]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "no free row on a strap pair west of [$macro getName]"
  }
  $buffer setOrient [lindex $best 3]
  $buffer setLocation [lindex $best 1] [lindex $best 2]
  utl::info FLW 942 [format "%s at %.3f %.3f um" [$buffer getName] \
    [ord::dbu_to_microns [lindex $best 1]] [ord::dbu_to_microns [lindex $best 2]]]

  # Firm, so that legalization moves the cells around it instead.
  $buffer setPlacementStatus FIRM
  set box [$buffer getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Macro clock buffers on the register tree: [dict size $macros]"

# ----------------------------------------------------------------------------
# Tree buffers in the macro channels
# ----------------------------------------------------------------------------

# The rows between two macros end short of the straps beside the channel, so
# the rail stubs there are fed from one side only. A tree buffer at a stub's
# end dropped 3.7 mV on VSS, so each tree buffer in a channel row moves to
# the nearest free place centred on a strap pair.
set channel_width [ord::microns_to_dbu 10.0]
set moved 0
foreach instance [$block getInsts] {
  if {![string match clkbuf_* [$instance getName]] || [$instance getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$instance getLocation] x y
  set in_channel 0
  foreach row $rows {
    lassign $row row_y low high
    if {$row_y == $y && $x >= $low && $x < $high && $high - $low < $channel_width} {
      set in_channel 1
      break
    }
  }
  if {!$in_channel} {
    continue
  }

  set width [[$instance getMaster] getWidth]
  set best ""
  foreach strap $straps {
    lassign $strap edge first_row last_row
    set centred [expr {$edge + $strap_width + $strap_spacing / 2 - $width / 2}]
    set centred [expr {$core_x + round(double($centred - $core_x) / $site_width) * $site_width}]
    foreach row $rows {
      lassign $row row_y low high orient
      if {$row_y < $first_row || $row_y > $last_row || $centred < $low || $centred + $width > $high} {
        continue
      }
      set distance [expr {abs($x - $centred) + abs($y - $row_y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
      }
      set free 1
      foreach fixed $fixed_boxes {
        lassign $fixed x0 y0 x1 y1
        if {$x0 < $centred + $width + $site_width && $x1 > $centred - $site_width
            && $y0 < $row_y + $row_height && $y1 > $row_y} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $distance $centred $row_y $orient]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 943 "no free place on a strap pair for [$instance getName]"
  }
  $instance setOrient [lindex $best 3]
  $instance setLocation [lindex $best 1] [lindex $best 2]
  $instance setPlacementStatus FIRM
  set box [$instance getBBox]
  lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr moved
}
utl::info FLW 944 "tree buffers in macro channels moved onto strap pairs: $moved"

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

# The platform bars the HB delay cells with the other small cells; hold
# repair at the 1,296 macro inputs needs them.
unset_dont_use [get_lib_cells */HB*xp67*]

set ::env(SETUP_SLACK_MARGIN) $::env(SLICE_SETUP_MARGIN)
repair_timing_helper

# The repair stalled at the registers behind the handshake inputs, which may
# arrive 40 ps early (u_store_ingress.ingress_valid at -25.9 ps, with 213 ps
# of setup at FF), so these get delay cells of their own.
source [file join [file dirname $::env(SLICE_FLOW)] hold_cells.tcl]
add_hold_cells [hold_short_pins . 0] $::env(HOLD_SLACK_MARGIN) $::env(SLICE_SETUP_MARGIN)
detailed_placement
check_placement -verbose
