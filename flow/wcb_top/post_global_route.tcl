# ============================================================================
# post_global_route.tcl  Spacing rule for the timed column nets
# ============================================================================

# A net that crosses a slice runs about 168 um on M7 between two channels.
# Side by side at minimum spacing its neighbours give it about 0.28 fF/um
# against the 0.147 fF/um of the estimate, and the hops from the middle of
# the column to the strip and to u_port_0 came out at about 120 ps each
# (setup -89.4 ps, run top-57004d5). The timed ones keep a free track on
# each side, as the clock trunk does. M7 admits no width between 0.032 and
# 0.16 um, so the rule widens the spacing only.
#
# The rule is given after the global route's repair, since the repair could
# not undo a buffer on a net with a rule (ODB-0445 after 20 moves, run
# top-e498fa3), and its slacks are those of the route's estimate. The
# repair has by then cut the long nets into hops of 80 to 100 um, so a hop
# of 60 um counts. Only hops within 50 ps of their setup get the rule: the
# 798 hops within 300 ps of run top-e498fa3 did not fit, and the global
# route gave up the rule net by net to clear its overflow.
set column_span   60.0
set column_slack  50.0
create_ndr -name column_net -spacing {M7 0.096} -width {M7 0.032}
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

# The guides were written before the rule, and detailed routing on them took
# 2 h 13 min in its first pass, with 5,577 violations (run top-e498fa3). The
# design is routed again with the rule, so that the guides leave room for
# it. The new routes read setup -138.9 ps at the estimate on a copy of that
# run, and sizing alone took it back to +14.9 ps, so sizing follows. It adds
# no buffer, since undoing a buffer on a net with a rule stops the repair
# (ODB-0445). Cells grown in place overlap their neighbours until they are
# legalized: 54 overlaps left 8 M1 markers that detailed routing did not
# clear in 16 passes (run top-7541334).
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_column_nets.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "sizeup,swap,vt_swap" -skip_last_gasp
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
