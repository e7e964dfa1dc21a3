# ============================================================================
# eco_clock_drivers.tcl  Faster drivers for registers on inner tree nets
# ============================================================================

# The tree builder can leave a register on an inner net of the tree, driven
# from far away by a buffer that feeds other tree buffers. In run
# slice-6eb1727 u_store_ingress.store_ready sat at the west edge on a BUFx8
# 33 um east of it and read 62.6 ps of clock slew at TT, against 60. Moving
# the register to a leaf net took a detailed route that stopped on a pin
# of an untouched net (DRT-1231). The driver of each such net takes the
# SLVT cell of the same size instead, whose footprint is the same, so no
# wire moves.
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
eco_load 5_route.odb 0

set block [ord::get_db_block]
set reach [ord::microns_to_dbu $::env(ECO_CLOCK_PIN_REACH)]

proc tree_buffer {instance} {
  return [expr {$instance ne "NULL" && [string match clkbuf_* [$instance getName]]}]
}

proc net_driver {net} {
  foreach terminal [$net getITerms] {
    if {[$terminal isOutputSignal]} {
      return [$terminal getInst]
    }
  }
  return NULL
}

set swapped 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {![tree_buffer $driver]} {
    continue
  }
  set feeds_tree 0
  set far {}
  lassign [$driver getLocation] driver_x driver_y
  foreach terminal [$net getITerms] {
    set instance [$terminal getInst]
    if {![$terminal isInputSignal]} {
      continue
    }
    if {[tree_buffer $instance]} {
      set feeds_tree 1
    } elseif {[[$instance getMaster] isSequential] && [[$terminal getMTerm] getName] eq "CLK"} {
      lassign [$instance getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        lappend far [$instance getName]
      }
    }
  }
  if {!$feeds_tree || [llength $far] == 0} {
    continue
  }
  set master [$driver getMaster]
  regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL faster
  set faster [[ord::get_db] findMaster $faster]
  if {$faster eq "NULL" || $faster eq $master} {
    utl::warn FLW 986 "no faster cell for [$driver getName] ([$master getName])"
    continue
  }
  $driver swapMaster $faster
  incr swapped
  utl::info FLW 985 "[$driver getName] to [$faster getName], for [join $far {, }]"
}
utl::info FLW 987 "$swapped inner clock tree buffers swapped"
if {$swapped > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
