.. ======================================================================
.. top-e498fa3.rst  Top with the strip legs registered at the strip
.. ======================================================================

=====================================================
Run top-e498fa3: Strip Registers for the Column Legs
=====================================================

The top was rebuilt from synthesis on the final slice views of run
signoff-dd154e7, in the clone of that run, with 12 threads. Synthesis,
floorplan and placement ran at commit 12d78ed, the clock tree at 1d17cfc
and the global route onward at e498fa3. Between 12d78ed and 1d17cfc only
flow/wcb_top/post_cts.tcl changed, and between 1d17cfc and e498fa3 only
the M7 capacitance of the route estimates, which the clock-tree stage does
not read (its estimates use the wire values set before it), the global
route's hooks and the ECO stage. Two clock-tree runs and two global routes
stopped on the way (below). Detailed routing was stopped twice before its
end (below), so the run has no sign-off. The slice's sign-off was run
again at 12d78ed on the same layout, since its configuration reads the
top's RTL.

Causes and fixes
================

Strip legs (finding L18). At sign-off of run top-42171ee, 72 of the 79
setup misses were BIST results from the mid-column stage, which reached the
strip after 577 ps of repeated wire and then passed 241 ps of OR and
multiplexer logic in u_mbist:

.. code-block:: text

   u_column/mbist_fail_out[30]/QN (SDFHx4)                69.1 ps   1034.3
   u_column/wire13952 ... wire11498 (8 repeaters)        576.6 ps   1610.9
   _13311_/Y (OR4x1)                                     124.3 ps   1735.3
   ...
   u_mbist.any_fail/D                                               1852.0
   slack (VIOLATED)                                                  -75.8 ps

The release done pulses of slices 4 to 7 met the same wire in front of the
sequencer's counters (-12.0 ps at u_release.done_count). Both now meet a
register in the strip with no logic in front of it (rtl/top/wcb_mbist_control.sv,
rtl/top/wcb_release_sequencer.sv), which adds one cycle to mbist_done and
to every acknowledgment. The interface states neither figure to the cycle,
and the bench, coverage, mutants and model tests pass on the new RTL.

Route estimates (failed try). The global route's estimate put the worst
strip leg at -38.5 ps where sign-off read -75.8 ps, so its repair left the
legs alone. Extracted (run top-42171ee, wire capacitance over the pins'
span of 1,858 column nets), M7 nets carry 0.24 fF/um at the median, 0.19
fF/um with the free track on each side, against the platform's 0.147
fF/um. Commit 12d78ed gave M7 0.24 fF/um for the estimates from the global
route. The global route's repair then found 4,591 endpoints under its 40
ps margin, worst -300.4 ps at the core BIST mode synchronizer's first
stage, a path that sign-off of run top-42171ee had read at +145.5 ps, so
the error of the estimate differs from net to net and one figure for the
layer does not correct it. The repair stopped after 20 moves:

.. code-block:: text

   20* | 0 | 17 | 3 | 0 | 0 | +0.0% | -277.844 | -43442.0 | ...
   [CRITICAL ODB-0445] No undo_updateField support for type dbTechNonDefaultRule

A move on a spaced column net could not be undone. The estimate went back
to the platform's figure (8bc2fa9) and the global route ran again from the
same clock tree. Its repair started from -284.2 ps at
u_port_0/slice_mbist_start, as run top-42171ee's had from -261.2 ps, so
the -300 ps were the estimate before repair and not a fault of the
capacitance figure; the run stopped on ODB-0445 once more. The spacing
rule is now given after the repair, in flow/wcb_top/post_global_route.tcl
(e498fa3), on nets whose pins span 60 um or more, since the repair has cut
the long nets into hops of 80 to 100 um.

Threshold-voltage swaps (ECO stage). On the routed and extracted database
of run top-42171ee, every cell of the three wire-only legs made SLVT (and
the launching register SDFHx4) gave:

=====================================================  =========  =========
Endpoint                                               Before     After
=====================================================  =========  =========
u_column/mbist_start_out/D                             -45.9 ps   +185.2 ps
u_column/release_valid_out/D                           -36.0 ps   +164.5 ps
u_port_0/slice_release_scope[3]/D                      -24.7 ps   +175.5 ps
=====================================================  =========  =========

The repeaters that the resizer put on these legs were RVT. flow/eco.tcl now
calls flow/eco_swaps.tcl, which swaps cells on the paths short of the setup
margin to SLVT and on the paths short of the hold margin to RVT, path by
path, takes a path's swaps back when they cost the other check, and writes
the stage's result without new wire when every margin is met. On that
database it made 228 swaps: setup -75.8 to -65.3 ps (the BIST result paths,
which are logic-bound there and which the new RTL removes), hold -9.9 to
+2.4 ps. The margins were still short there, so the stage went on to its
repair (63 hold buffers, 72 cells resized) and was stopped at the start of
its reroute. Made in the main session, the swaps left the resizer's
estimates stale (EST-0104 at repair_design), hence the session of their
own.

Reset and BIST mode sinks. The one slew miss of run top-42171ee,
u_port_0/_098_/A at 0.3965 ns, ended a hop of the BIST mode chain that ran
164 um down the column and 39 um west to the port-buffer column, with one
AND2x2 at its end. Each channel's sinks of both chains now hang from a
BUFx6f of their own at their centroid (16 cells), and those short nets are
left to the resizer.

Hold margins. The release registers' delay chains were chosen to keep 20
ps of setup at the clock tree's estimate, and read hold -9.4 ps with setup
+45.8 ps after extraction; they now keep 10 ps, with two longer chains
added. Flat timing read hold at probe_in_valid of u_slice_0 at -7.2 ps
against -1.5 ps through the slice's view, so the slice inputs' port
buffers and the release chains now aim at 14 ps at the estimate (the
flow's 8 ps and 6 ps for the difference).

Failed try. With the 14 ps margin the clock-tree hook reached output ports
among its hold endpoints, and stopped on them (STA-2200, get_property
object is null, after 19 min 46 s at commit 95a5eef). The steps now skip
endpoints that are ports, and inputs timed for hold only (eb6a6f9). The
next run stopped with signal 11 in the release step, whose setup query
inside the loop over the hold paths freed those paths; the ends are now
listed first (1d17cfc). The clock-tree stage then passed: 989 slice input
port buffers swapped (0 short of 14 ps), 30 delay cells ahead of 16
release registers (14 short of 14 ps at the estimate, held by the 10 ps
setup bound), clock taps within 21.7 ps after legalization.

Global route
============

The global route of e498fa3 had no overflow (M7 at 11.1%, 609,399 um).
798 column nets got the spacing rule after the repair, against 215 in run
top-42171ee. The repair's figures at the route's estimate:

==================================  ===================  ===================
Figure                              top-42171ee          top-e498fa3
==================================  ===================  ===================
Setup before repair                 -261.2 ps            -293.1 ps
Setup after repair                  -35.2 ps (u_mbist)   +27.2 ps
Hold after repair                   -12.0 ps             -11.3 ps
Hold buffers                        499                  422
Worst setup endpoint                u_mbist.mbist_fail   u_port_0/slice_mbist_start
==================================  ===================  ===================

The worst setup at the estimate is now a wire-only leg, which the ECO
stage's swaps address; 2,339 endpoints stay under the repair's 40 ps aim.
Hold is short at u_release.id_q[1], the release register that the clock
tree's chain could not fill within its 10 ps setup bound.


Detailed route (stopped)
========================

Detailed routing ran from the global route's database with 12 threads. The
first try was ended by a session stop at 30% of its first pass. The second
ran its first pass in 2 h 13 min, against 73.6 min in run top-42171ee, and
left more violations, most of them on M2 and a block of M7 spacing:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5577.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     36      0      6      0     23      0    185      0
   EOL                  0    307      0     47      0     57      0      2      0      7      0     16
   Metal Spacing        5    137      0    228      0     70      0      5      0     40      0    425
   Recheck              4    669      0    436      0    117      0     28      0     44      0     16
   Short                0    488     12     97      2     44      0      5      7     51     14     20
   eolKeepOut           0   1470      0    171      0    205      0      9      0     24      0     48

Its second pass stood at 40% with 3,902 violations after 72 min (run
top-42171ee: 2,921 after 38.6 min) and was stopped, since it could not end
in time for the ECO stage and sign-off. The continuous-integration run
shared the machine during the first 45 minutes of the first pass.

Cause. The flow writes the guides before the global route's last hook, so
the spacing rule given there reached detailed routing with guides that
leave no room for it, on 798 nets. Routed again with the rule in place (a
copy of the database, one thread), the global route did not clear its
overflow in 30 extra iterations and began to give up the rule net by net
(GRT-0273 on port_event_beat[2], then net11426, in 48 min; stopped). The
798 hops by setup slack of their driver at the estimate:

=========================  ======
Setup slack at estimate    Hops
=========================  ======
25 to 50 ps                275
50 to 100 ps               246
100 to 150 ps              74
150 to 200 ps              79
200 to 300 ps              124
=========================  ======

With the rule kept on the 275 hops within 50 ps, the global route cleared
its overflow in 919 s (0 overflow, M7 at 12.1% against 11.1%, 612,782 um)
and gave up the rule of one net, the clock net clknet_0_clock_registers_6.
The other hops would keep the platform's spacing. SLVT on every cell of a
wire-only leg gained about 200 ps on the routed top of run top-42171ee,
which the ECO stage's swaps can draw on.

Detailed routing on that database (12 threads, a trial on a copy) ran its
first pass about twice as fast, with about as many violations at each
step:

==========  ======================  ======================
First pass  Rule after the guides   Rule in the guides
            (798 nets)              (275 nets)
==========  ======================  ======================
40%         30.4 min, 1,680         18.5 min, 1,648
60%         59.4 min, 2,449         31.4 min, 2,407
70%         72.2 min, 2,715         35.9 min, 2,748
90%         107.9 min, 3,649        51.6 min, 3,383
End         133.4 min, 5,577        60.3 min, 5,143
M7 spacing  425                     212
==========  ======================  ======================

The trial was stopped after its first pass at the end of the session.

Failed try. The same steps as the hook's last lines (the rule on the hops
within 50 ps, then global_route again and the guides written again), run
in one session on the database of the repaired global route, took 1,009 s,
gave the same 612,782 um and dropped the same clock net's rule. The
estimate's setup then read -138.9 ps, against +21.9 ps before it, on
registers whose nets come down the column:

.. code-block:: text

   u_mbist.fail_q[60]$_DFF_P_/D             1775.32 1914.26 -138.94 (VIOLATED)
   u_counters.beat_event[6]$_SDFF_PP0_/D    1780.92 1894.25 -113.33 (VIOLATED)
   u_counters.alloc_event[6]$_SDFF_PP0_/D   1785.81 1880.23  -94.42 (VIOLATED)
   u_mbist.fail_q[57]$_DFF_P_/D             1774.73 1860.95  -86.22 (VIOLATED)

The worst path's column leg now spends 135 to 141 ps in single hops
(repeaters BUFx16f RVT, 17.8 to 27.7 fF), and an INVx4 at its end sees
144.6 ps of slew:

.. code-block:: text

   u_column/mbist_fail_out[24]$_SDFF_PP0_/QN (SDFHx4)   69.9   1073.8
   u_column/wire13983/Y (BUFx16f_ASAP7_75t_R)          135.0   1252.6
   u_column/wire13981/Y (BUFx16f_ASAP7_75t_R)          141.2   1483.4
   u_column/_180_/Y (INVx4_ASAP7_75t_R)                132.8   1766.1
   slack (VIOLATED)                                            -138.9

A second global route undoes the routes that the repair was judged on.
Sizing alone (repair_timing -setup with sizeup, swap and vt_swap, 40 ps
aim, 12 threads, 10 min) on that database took setup back to +14.9 ps at
the estimate (891 cells resized, 297 of them to another threshold
voltage), with hold unchanged at -11.0 ps:

.. code-block:: text

   before: setup -138.94 hold -11.04
   [INFO RSZ-0051] Resized 891 instances: 594 up, 0 up match, 0 down, 297 VT
   after: setup 14.85 hold -11.04

Fix. flow/wcb_top/post_global_route.tcl gives the rule to the hops within
50 ps of their setup, routes the design again with it, sizes for setup
(no buffers, since undoing one on a net with a rule stops on ODB-0445) and
writes the guides again. The steps were tried one by one on copies, as
above; the hook itself has not yet run in the flow.

ECO stage. The repair now runs in a session of its own on the database
that the swaps wrote (commit 6344712). On the routed copy of run
top-42171ee: 261 swaps took setup from -75.8 to -65.3 ps and hold from
-9.9 to +1.6 ps, and the repair then inserted 8 hold buffers (63 without
the swaps) and resized 66 cells; it was stopped at the start of its
reroute.
