# ============================================================================
# scan_order.tcl  Scan chains reordered by clock arrival after the tree
# ============================================================================

# The chains are stitched by location before the tree. Neighbours then often
# sit under different clock gates, whose branches the tree builder balances
# only to some 40 ps, and every link whose capture flop is clocked later than
# its launch flop misses hold. Each chain keeps its flops and its route north
# and back south, but picks among its next few flops one clocked no later
# than the last, so that the shift links need no hold buffers.

set scan_window    12
set scan_skew_ps   5.0

proc early_clock_arrival {instance} {
  set pin [sta::find_pin "[$instance getName]/CLK"]
  set vertex [lindex [$pin vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ fast } [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$arrival eq "" || $time < $arrival} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

proc scan_load {net} {
  foreach terminal [$net getITerms] {
    if {[[$terminal getMTerm] getName] eq "SI"} {
      return [$terminal getInst]
    }
  }
  return NULL
}

proc order_half {flops arrival start window skew} {
  set order {}
  set last $start
  while {[llength $flops]} {
    set best ""
    set best_cost ""
    set latest ""
    foreach index [lsort -integer [lrange [dict keys [lsearch -all -inline -not $flops {}]] 0 -1]] {}
    set candidates [lrange $flops 0 [expr {$window - 1}]]
    foreach entry $candidates {
      lassign $entry flop x y
      set time [dict get $arrival $flop]
      if {$latest eq "" || $time > [dict get $arrival [lindex $latest 0]]} {
        set latest $entry
      }
      if {[lindex $last 0] ne "" && $time > [lindex $last 3] + $skew} {
        continue
      }
      set cost [expr {abs($x - [lindex $last 1]) + abs($y - [lindex $last 2])}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $entry
        set best_cost $cost
      }
    }

    # No close flop is clocked early enough: take the latest one, from which
    # the chain can again run down the clock arrivals.
    if {$best eq ""} {
      set best $latest
    }
    set position [lsearch -exact $flops $best]
    set flops [lreplace $flops $position $position]
    lassign $best flop x y
    lappend order $flop
    set last [list $flop $x $y [dict get $arrival $flop]]
  }
  return [list $order $last]
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

set late_links 0
set links 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set head     [$block findInst "scan_in_buffer_$chain"]
  set tail     [$block findInst "scan_out_buffer_$chain"]
  set head_net [[$head findITerm Y] getNet]
  set tail_net [[$tail findITerm A] getNet]

  set flops {}
  set net $head_net
  while {$net ne $tail_net} {
    set flop [scan_load $net]
    if {$flop eq "NULL"} {
      error "scan chain $chain is broken after [llength $flops] flops"
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }

  # Route of the chain: north on the west half, south on the east half
  set arrival {}
  set entries {}
  foreach flop $flops {
    dict set arrival $flop [early_clock_arrival $flop]
    set box [$flop getBBox]
    lappend entries [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set half  [expr {([llength $entries] + 1) / 2}]
  set north [lsort -integer -increasing -index 2 [lsort -integer -index 1 $entries]]
  set north_set [lrange [lsort -integer -index 1 $entries] 0 [expr {$half - 1}]]
  set south_set [lrange [lsort -integer -index 1 $entries] $half end]
  set north [lsort -integer -increasing -index 2 $north_set]
  set south [lsort -integer -decreasing -index 2 $south_set]

  set head_box [$head getBBox]
  set start [list "" [$head_box xMin] [$head_box yMin] 0.0]
  lassign [order_half $north $arrival $start $scan_window $scan_skew_ps] north_order last
  lassign [order_half $south $arrival $last $scan_window $scan_skew_ps] south_order last
  set order [concat $north_order $south_order]

  # Old links off
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  [$tail findITerm A] disconnect
  foreach flop $flops {
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      $output disconnect
      odb::dbNet_destroy $net
    }
  }

  # New links
  [[lindex $order 0] findITerm SI] connect $head_net
  for {set index 1} {$index <= [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set output   [$previous findITerm QN]
    set net      [$output getNet]
    if {$net eq "NULL"} {
      set name "[$previous getName]_scan"
      while {[$block findNet $name] ne "NULL"} {
        append name _
      }
      set net [odb::dbNet_create $block $name]
      $output connect $net
    }
    if {$index < [llength $order]} {
      set next [lindex $order $index]
      [$next findITerm SI] connect $net
      incr links
      if {[dict get $arrival $next] > [dict get $arrival $previous] + $scan_skew_ps} {
        incr late_links
      }
    } else {
      [$tail findITerm A] connect $net
    }
  }
}
puts "Scan order: $links links, $late_links to a flop clocked more than $scan_skew_ps ps later"
