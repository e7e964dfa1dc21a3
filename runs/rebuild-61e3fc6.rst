.. ======================================================================
.. rebuild-61e3fc6.rst  Clean rebuild with the hold cell mend, slice part
.. ======================================================================

================================================
Run rebuild-61e3fc6: Clean Rebuild, Slice Stages
================================================

``make signoff`` was started at 20:24 on a clean clone of commit 0ca4868,
with build/ on an empty folder, at the thread counts of the configuration
(8 for the slice, 12 for the top). At 22:44, while the slice was in
detailed routing, the clone was moved to commit 61e3fc6, so the slice's
ECO stage and every stage after it run the scripts of 61e3fc6. Of the
files that the stages before read, only flow/hold_cells.tcl differs
between the two commits, and its change acts only on a pin without a
setup path; the slice's post-clock-tree pass took two pins, both with
setup paths:

.. code-block:: text

   [INFO FLW-0978] u_store_ingress.ingress_valid$_SDFF_PP0_/D: hold 18.1 ps, setup 37.3 ps
   [INFO FLW-0978] u_egress_queue.occupancy[0]$_SDFF_PP0_/D: hold 21.7 ps, setup 98.0 ps
   [INFO FLW-0979] 3 delay cells ahead of 2 pins short of hold, 0 still short

Slice stages
============

The slice stages repeat those of run slice-6eb1727, whose inputs they
share: the post-clock-tree lines above, the global route's setup
(``Clock clk_core slack 26.487``) and the ECO stage's first report are the
same. Detailed routing reached 0 violations in 2 h 6 min (``Took 7558
seconds``), against 58 min in run slice-6eb1727 on an earlier build
machine, so a whole rebuild of both levels takes longer than one working
session on this machine.

The slice's ECO stage, the first to run the scripts of 61e3fc6, ran to its
end from 23:16 to 01:40. Its whole-design reroute took 2 h 0 min to 0
violations, and the hold pass on the rerouted wires found no pin below
5 ps, so no net was routed again:

.. code-block:: text

   [INFO FLW-0971] before repair: setup 5.6 ps, hold -3.5 ps, 0 slew, 0 capacitance
   [INFO FLW-0976] 50 flavor swaps leave a margin short, repair follows
   [INFO FLW-0979] 0 delay cells ahead of 0 pins short of hold, 0 still short
   [INFO FLW-0972] 22 cells added, moved or resized
   [INFO FLW-0971] rerouted: setup 19.6 ps, hold 8.3 ps, 0 slew, 0 capacitance
   [INFO FLW-0981] 6 flavor swaps on the rerouted wires
   [INFO FLW-0985] clkbuf_4_2_0_clk_core_regs to BUFx8_ASAP7_75t_SL, for u_store_ingress.store_ready$_SDFF_PP0_
   [INFO FLW-0991] clkbuf_leaf_8_clk_core_regs to BUFx12_ASAP7_75t_SL: skew 87.6 to 76.5 ps
   [INFO FLW-0991] clkbuf_4_11_0_clk_core_regs to BUFx8_ASAP7_75t_SL: skew 76.5 to 64.1 ps
   [INFO FLW-0971] after skew repair: setup 13.7 ps, hold 10.0 ps, 0 slew, 0 capacitance

These are the figures and swaps of run slice-6eb1727's ECO stage followed
by the skew step of run slice-97de6ce, which were made in separate runs.

Slice sign-off
==============

The final stages ended at 01:45 and the three timing views, each in a
session of its own, at 01:48. ``signoff run signoff/wcb_slice.toml`` in
the clone gave SIGNOFF PASS, 28 passed (lock not applicable in a clone),
in about 16 min, with the figures of run slice-97de6ce, so the record
check passed against runs/signoff.csv:

=========================  ==================
Figure                     rebuild-61e3fc6
=========================  ==================
Setup, SS, every mode      +15.5 ps
Hold, FF                   +10.3 ps
Clock skew                 60.4 ps
Clock pin slew, TT         59.66 ps
Port register skew         32.7 ps
IR drop, worst rail        0.35%
Power, virus window        38.53 mW
Cells, routed              33,813
Wire length                317,107 um
DRC violations             0
=========================  ==================

Top stages
==========

The top started from synthesis at 02:04 and finished its clock tree at
02:59. Its global route had no overflow (595,492 um), and the stage's
repair read setup +9.1 ps and hold -11.5 ps at the global route's
estimate, against margins of 40 and 8 ps:

.. code-block:: text

   final |       4 |     867 |        0 |      0 |     0 |    +0.0% |    9.108 |   -36345.2 |        0.0 |   4516 | u_slice_3/store_data[80]
   [INFO RSZ-0046] Found 1789 endpoints with hold violations.
   final |       0 |     655 |            0 |    +0.0% | -11.479 | -766.333 | u_release.scope_q[2]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 655 hold buffers.

Not reached
===========

At the time of this record the top's global route stage was in its last
step (03:45). Not reached: the top's detailed route, its ECO stage at
61e3fc6, its sign-off and the own checks.
