.. ============================================================================
.. top-57004d5.rst  Top with reset repeater chains, sign-off and ECO
.. ============================================================================

=========================================
Run top-57004d5: Top to Sign-off and ECO
=========================================

The top of run signoff-dd154e7 stopped in global routing at the end of the
last session. Its global-route database (kept as run signoff-dd154e7's)
showed why the repair there did not converge: the worst setup was -352 ps
at u_port_0/hold_q, behind the core reset synchronizer, and the repair
spent 340 rounds on it without gain.

.. code-block:: text

   u_core_reset.u_reset_sync.u_sync.data_out  (37.4, 703.1)  clock 1002.5 ps
   _13485_ OAI21 -> wire11446 ... 30 repeaters ... u_port_0/_100_ OR3
   u_port_0/hold_q$_SDFF_PP1_/D  (48.7, 37.0)  arrival 2149.7 ps, slack -352.0 ps

The flow's repair had buffered core_reset_sync and core_mbist_sync as
chains of about 30 repeaters. The legalizer moved them off the slices into
the channels and the west port-buffer column (x = 4.9 um), so the nets ran
back and forth between x = 49 and x = 4.9 um, on M2 and M3 in the column,
with up to five repeaters in series at one spot (finding L16). Commit
57004d5 gives each net one BUFx12f repeater per channel at the driver's x,
kept from the resizer, so each hop crosses one slice on M7.

The top ran again from global placement in the clone of run
signoff-dd154e7, brought forward to commit 57004d5 (only
flow/wcb_top/config.mk, post_global_place.tcl and reset_trunk.tcl change,
so synthesis and floorplan were kept), with 12 threads, on the final slice
views of that run. Beside it ran a synthesis-to-clock-tree trial of the
C2 RTL and, later, the CI check of main, so the stage times are long.

Results
=======

The following table holds the top's figures against those of run
signoff-dd154e7.

=====================================  ====================  ====================
Figure                                 signoff-dd154e7       top-57004d5
=====================================  ====================  ====================
Repair after placement                 2,926 buffers         2,853 buffers
Setup after the tree's repair          -33.4 ps (4 ends)     +40.1 ps
Hold after the tree's repair           -73.3 ps (release)    -73.9 ps (release)
Global-route overflow                  0                     0
Global-route setup (estimate)          -352.0 ps             +0.7 ps
Global-route hold (estimate)           -12.4 ps              -35.6 ps
Global-route stage                     51 min                34 min
Detailed route                         (stopped)             81 min, 0 left
Sign-off setup, SS                     (not run)             -89.4 ps, 19 ends
Sign-off hold, FF                      (not run)             -34.4 ps, 43 ends
Sign-off hold, shift, FF               (not run)             -4.0 ps, 1 end
Slew and capacitance misses            (not run)             none
=====================================  ====================  ====================

The reset and BIST mode paths now meet setup at every stage. The worst
setup path at sign-off is another column net: u_column/release_valid_out
in the middle of the column to u_port_0/slice_release_valid at the south
end, four slice hops on M7 at about 120 ps each (47 to 75 ps of wire
each, slew up to 228 ps), launched 105 ps late by variation on the
uncommon part of the trunk. The hold misses are the release port (finding
C2): release_id[1] to u_release.id_queue[1][1] at -34.4 ps. In shift mode
rst_fabric_n misses hold at its synchronizer's first stage by 4.0 ps.

Sign-off of the final database was SIGNOFF FAIL, and most of the checks
that read the netlist could not run: a repeater and the net it drives were
both named core_mbist_sync_north_5 (and so on), which stopped yosys in rtl,
structure, crossings, equiv, power, ir and gatesim, and left those ten nets
without parasitics.

.. code-block:: text

   ERROR: Cannot add cell `\core_mbist_sync_north_5' because a signal with
   the same name was already created at .../layout/final.v:20029.7-20029.30!
   fail SS: 10 of 39611 loaded nets have no or partial parasitics

Commit f4c2fea names the repeaters apart from their nets. Placement,
bench, coverage, mutants, design, size, grid, corners, macros, routing and
LVS passed. Electrical, drc and levels failed only on their pending rows,
which no longer have a miss: no slew or load is over its limit, the four
M4.S.1 markers at x = 76 um are gone with the earlier slice (drc 0 on the
304 windows drawn, 77 min), and levels passes on the slice of run
signoff-dd154e7. Clock figures: mean arrival 877.5 ps at SS, skew 21.8 ps,
port-register skew 10.8 ps, clock-pin slew 40.6 ps at TT. Cells 28,268
placed, utilization 83.2%, wire 560,775 um.

ECO on extracted wires
======================

flow/eco.tcl (commits b92ea1d and f4c2fea) ran in a session of its own on
a copy of the routed and filled database, whose 14 repeaters had been
renamed as commit f4c2fea names them (a five-line odb script, the only step
by hand). With the SPEF read for each corner after a global-route
estimate, and the constraints read again once the wires were in, its
timer gave sign-off's setup exactly.

.. code-block:: text

   [INFO FLW-0971] before repair: setup -89.4 ps, hold -35.3 ps, 2 slew, 0 capacitance
   [INFO RSZ-0032] Inserted 388 hold buffers.           (hold +8.0 ps, estimated)
   [INFO RSZ-0051] Resized 157 instances: 101 up, 0 up match, 0 down, 56 VT
   final | ... | -51.454 | ... | 1 | u_port_0/slice_release_valid$_SDFF_PP0_/D
   [INFO FLW-0972] 1755 cells added, moved or resized

Hold repair with no setup margin closed the release port: with extracted
wires the window between hold and setup exists there, which repair with
placement estimates and a 40 ps setup margin did not find. Sizing left the
column path at -51.5 ps. The first try, which removed only the changed
nets' wires, was stopped in the first pass of the slice's router (652,478
violations at 30%, 17 GB), so the stage now routes the whole design again
from its guides. A first try on the top read the constraints before the
wires and saw -436 ps on mbist_mode's bound; it was stopped and the order
changed.

Release port on the new RTL
===========================

The C2 RTL (commit 5e72ab8) was taken from synthesis to the clock tree on
three threads with the same slice views. Its capture registers have hold of
-28 to -34 ps at FF and setup of +121 to +136 ps at SS, where the old
sequencer's had -57 to -74 ps against +45 to +65 ps. The flow's hold repair
stopped at -32.9 ps (u_release.ack_ready_q), but each register's window is
now open: about 42 ps more delay at FF costs about 85 ps at SS.

After its repair the stage routed the whole design again from the guides
to 0 violations (about two hours beside other runs) and wrote the final
stages. On the extracted wires of the result its own timer gives:

.. code-block:: text

   [INFO FLW-0971] after repair: setup -61.8 ps, hold -17.8 ps, 2 slew, 0 capacitance
   u_port_0/slice_release_valid$_SDFF_PP0_/D   -61.78 (VIOLATED)
   u_release.id_queue[2][1]$_SDFFCE_PN0P_/D    -17.84 (VIOLATED)

So the reroute took back 26 ps of the estimated hold at the release port,
and sizing gained 27.6 ps on the column net. Sign-off did not run on the
ECO's result before the session's end.

Not run
=======

Of the own checks, the layout checks (SLVT share, channels, pin sides)
and scan shift at both levels passed, and the four-state reset check failed
on the top's netlist; they were then stopped, since the name clash above
also touches the rest (flat timing, skew, final-netlist simulation, IR
report), and the ECO needed the cores. Sign-off of the ECO's result.
