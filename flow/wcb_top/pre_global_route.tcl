# ============================================================================
# pre_global_route.tcl  Clock trunk layers for global routing
# ============================================================================

# The trunk's stages are balanced on M7 wires. Left to the signal layers,
# the router took its long runs on M5, where they were slower and unequal
# (run signoff-f70d5f8). The register trees' nets, marked as signal nets in
# post_cts.tcl, are taken as clock nets here all the same, so their inner
# nets route on M6 and M7 too.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# ----------------------------------------------------------------------------
# Column nets
# ----------------------------------------------------------------------------

# A net that crosses a slice runs about 168 um on M7 between two channels.
# Side by side at minimum spacing its neighbours give it about 0.28 fF/um
# against the 0.147 fF/um of the estimate, and the hops from the middle of
# the column to the strip and to u_port_0 came out at about 120 ps each
# (setup -89.4 ps, run top-57004d5). The timed ones keep a free track on
# each side, as the clock trunk does. M7 admits no width between 0.032 and
# 0.16 um, so the rule widens the spacing only.
set column_span   100.0
set column_slack  300.0
create_ndr -name column_net -spacing {M7 0.096} -width {M7 0.032}

estimate_parasitics -placement
set column_nets 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set ys {}
  set driver ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend ys $y
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getName]
    }
  }
  if {[llength $ys] < 2 || $driver eq ""} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span < $column_span} {
    continue
  }
  set pin [get_pins -quiet $driver]
  if {[llength $pin] != 1 || [get_property $pin slack_max] > $column_slack} {
    continue
  }
  assign_ndr -ndr column_net -net [$net getName]
  incr column_nets
}
utl::info FLW 944 "$column_nets column nets with double spacing on M7"
