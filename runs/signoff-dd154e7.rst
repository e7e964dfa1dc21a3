.. ============================================================================
.. signoff-dd154e7.rst  Clean rebuild of both levels and sign-off
.. ============================================================================

====================================
Run signoff-dd154e7: Clean Rebuild
====================================

Both levels were built from a clean clone with build/ empty, on a new
machine with no earlier results. The slice ran with `make slice-views` at
commit ad64590, through its stages, the final stage and the views. The
clone was then brought forward to commit dd154e7, whose changes touch only
the top's flow and its sign-off settings (git diff ad64590 dd154e7 lists
flow/wcb_top/config.mk, flow/wcb_top/post_global_place.tcl and
signoff/wcb_top.toml), so the flow found every slice stage up to date, and
`make signoff` ran in the same folder.

The first `make -j2 signoff` ran the slice's sign-off to its end, but the
top stopped in its floorplan, because the flow's makefile writes a stage's
database and SDC in one rule and under two jobs it found no rule for the
SDC:

.. code-block:: text

   make[1]: *** No rule to make target '.../2_1_floorplan.sdc', needed by '.../2_floorplan.sdc'.  Stop.

`make signoff` was then started again with one job, with the slice's
sign-off and views taken as done (make -o signoff-slice -o slice-views),
since both had finished in that folder at that commit. The project's
makefile now runs every level one job at a time (commit 7cd10d0).

Slice
=====

Every stage of the slice matches run route-6dd6d19: the same mean clock
arrivals in its views (247.3 ps SS, 186.3 ps TT, 151.2 ps FF), and at
sign-off the same cells, slack, skew, power and drop to the last digit, so
the record check passed against the figures of that run. Placement in a
second clone of the same commit was identical byte for byte. The slice is
SIGNOFF PASS, 28 checks, from a clean rebuild.

=============================  ==================  ==================
Figure                         route-6dd6d19       signoff-dd154e7
=============================  ==================  ==================
Cells, sign-off                32,977              32,977
Utilization                    57.3%               57.3%
Setup slack, SS                +10.5 ps            +10.5 ps
Hold slack, FF                 +11.4 ps            +11.4 ps
Clock pin slew, TT             46.6 ps             46.6 ps
Clock skew                     67.2 ps             67.2 ps
Port register skew             34.2 ps             34.2 ps
Static IR drop, VDD            0.299%              0.299%
Power, virus run               36.58 mW            36.58 mW
Router violations, sign-off    0                   0
Verdict                        SIGNOFF PASS        SIGNOFF PASS
=============================  ==================  ==================

Detailed routing took 3 h 5 min on this machine, with a top run beside it
for its first hour, against 69 to 82 min in the earlier runs, and ended
with no violation. Its sixth to ninth passes
each kept 21 or 22 violations for 10 to 16 minutes, on one thread, in a
single spot of the region table's tag compare logic:

.. code-block:: text

   violation type: Short
           srcs: net:_04569_ net:VDD
           bbox = (29.0290, 65.0530) - (29.0340, 65.0870) on Layer M3
   violation type: Short
           srcs: net:net4761 net:clknet_2_1__leaf_u_region_table.g_entry\[6\].entry_clk
           bbox = (27.2520, 66.8290) - (27.2700, 66.8930) on Layer M3

A 7 by 7 um window there holds 171 cells at 63% of its area, mostly XNOR2,
OAI22 and OR4 cells of the compare with six entry clock gates and their
leaf nets, against 57% over the slice. The routing stage's time, not its
result, is at risk there; the spot was not changed in this run.

Top
===

The top's flow of commit dd154e7 ran on the slice's views with twelve
threads. Its changes against run top-6dd6d19 were the port buffers moved to
their pins after global placement, slew repair at half the limit, setup
repair 40 ps and hold repair 8 ps above zero.

.. code-block:: text

   [INFO FLW-0945] 459 port buffers moved to their pins, the farthest was 775.3 um away
   [INFO RSZ-0034] Found 626 slew violations.
   [INFO RSZ-0038] Inserted 2926 buffers in 450 nets.
   [INFO FLW-0925] core clock taps within 12.5 ps, 101 delay buffers
   [INFO FLW-0929] core clock taps within 20.2 ps after legalization
   [INFO FLW-0927] 656 slice input port buffers swapped for delay cells, 0 still short of hold

After legalization every port buffer stands within 12.8 um of its pin. At
the clock tree's repair, on placement estimates, 4 setup endpoints were
left at -33.4 ps (u_port_0/hold_q, behind the core reset synchronizer) and
hold at -73.3 ps at the release port's registers (u_release.id_queue),
which finding C2 describes. Global routing ended with no overflow. When
this record was written the top's routing was still running, so its
sign-off, the levels check, the power and IR of the whole design and the
own checks of this run had not run. Run top-6dd6d19 holds the top's latest
sign-off figures.
