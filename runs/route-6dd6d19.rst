.. ============================================================================
.. route-6dd6d19.rst  Slice with bounded clock leaves, signed off
.. ============================================================================

=======================================
Run route-6dd6d19: Slice to Sign-off
=======================================

The slice ran from the placed database of run signoff-f70d5f8, whose
stages run repro-579911d showed to be those of any build of the same
inputs, through the clock tree, global and detailed routing, fill and the
final stage, with eight threads and the flow of commit 6dd6d19. Views were
written from the final database, one session a corner, and sign-off ran on
them with the pending rows of commit 6533983.

Two changes of the flow were in it. The clock tree builder took leaf
clusters of at most 10 registers within 20 um (CTS_CLUSTER_SIZE and
CTS_CLUSTER_DIAMETER), in place of its own choice of 50 um, under which one
gated store-ingress buffer had driven 10 registers spread over 46 by 29 um.
The routing stage also carried the new repair on extracted wires after
detailed routing (flow/route_eco.tcl).

That repair stopped the routing stage. The timer in that session had only
wire-load models, since extraction fills the database but the timer reads a
SPEF, and while hold repair placed its buffers the program crashed:

.. code-block:: text

   [INFO FLW-0951] before repair: setup 116.8 ps, hold -14.9 ps, 0 slew, 0 capacitance
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0046] Found 581 endpoints with hold violations.
   Signal 11 received

The script had written the routed database before the repair
(5_2_route_before_eco.odb), and fill and the final stage ran from it, so
this slice has no repair after routing. The repair now reads the extracted
wires through a SPEF (commit e94dd90). A second slice run with it was
started and stopped in its first router pass, because the machine was
oversubscribed and the slice passed without it.

The run's figures against those of run signoff-f70d5f8 follow.

=============================  ==================  ==================
Figure                         signoff-f70d5f8     route-6dd6d19
=============================  ==================  ==================
Clock leaf buffers             154                 171
Hold buffers after the tree    5,700               5,691
Routing stage                  69 min, 0 left      82 min to the crash, 0 left
Router violations, sign-off    1                   0
Cells, sign-off                33,588              32,977
Utilization                    57.6%               57.3%
Setup slack, SS                +14.5 ps            +10.5 ps
Hold slack, FF                 +0.03 ps            +11.4 ps
Clock pin slew, TT             118.8 ps            46.6 ps
Clock skew                     96.2 ps             67.2 ps
Port register skew             62.8 ps             34.2 ps
Worst slew, SS                 0.3224 ns (1 over)  0.2886 ns
Clock latency, SS              279.3 ps            272.4 ps
Static IR drop, VDD            0.300%              0.299%
Static IR drop, VSS            0.276%              0.273%
Power, virus run               36.95 mW            36.58 mW
Verdict                        SIGNOFF FAIL        SIGNOFF PASS
=============================  ==================  ==================

The sign-off summary of the run follows.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   20 of 20 items passed
   PASS  routing      7 of 7 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS wcb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every margin that a rebuild needs is met: setup +10.5 ps against +10 ps,
hold +11.4 ps against +6 ps, the worst slew at 90% of its limit, clock pin
slew 46.6 ps against 55 ps and port register skew 34.2 ps against 40 ps.
The M4 marker of run signoff-f70d5f8 beside a VDD strap did not recur. Its
cause was not traced, so whether it can return in another build is not
known.

Not run: the own checks on this slice (flat timing, scan shift, four-state
reset), and the top on these views. The top of run top-6dd6d19 was built
on the views of run signoff-f70d5f8. This is a stage-by-stage run, not the
clean rebuild on which the release is judged.
