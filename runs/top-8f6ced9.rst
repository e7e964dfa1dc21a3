.. ======================================================================
.. top-8f6ced9.rst  Top routed and repaired at the current RTL
.. ======================================================================

=====================================================
Run top-8f6ced9: Top Routed at the Current RTL
=====================================================

The top of run top-25c5560 (placed, clock tree and global route at commit
25c5560 on the views of run slice-25c5560, 12 threads) was taken on in the
same clone. Detailed routing reached 0 violations in 60 min. The ECO stage
ran with the repair of commit 8f6ced9, which commit 25c5560 differs from
only in that script, so the run stands for the current sources at both
levels. The final stages followed, then sign-off and the own checks on the
final database.

ECO stage
=========

The stage read the extracted wires and started at setup -40.9 ps and hold
-15.2 ps. Threshold-voltage swaps (151 to SLVT, 1,221 to RVT) gave setup
+10.2 ps and hold -8.5 ps, so the repair followed. Its hold repair left one
input short:

.. code-block:: text

   final |  0 | 479 |  0 | +0.0% | -1.722 | -1.834 | u_slice_6/store_valid
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

That input has +29.4 ps of setup behind its port gate (the AND3 of the
slice port, which no buffer of its own precedes), so the resizer's buffers,
which would cost more setup than that, were not taken. Commit 8c4ae75
gives each slice input that the resizer leaves short of hold a delay cell
of its own ahead of its pin, the first of a list that meets the hold
margin, or else the last that keeps setup at zero or above (8f6ced9 finds
the cell by its pin's driver, since insert_buffer numbers the name that it
is given):

.. code-block:: text

   [INFO FLW-0978] u_slice_6/store_valid: BUFx2_ASAP7_75t_R, hold 9.5 ps, setup 2.7 ps
   [INFO FLW-0978] u_slice_3/store_valid: BUFx2_ASAP7_75t_L, hold 9.0 ps, setup 7.8 ps
   [INFO FLW-0979] 2 delay cells ahead of slice inputs, 0 inputs still short of hold

Sizing took setup to +10.2 ps at the repair's estimate, and 1,344 cells
were added, moved or resized. The whole design was then routed again from
its guides (54 min, 0 violations). On the extracted wires of the reroute
the stage read setup -12.1 ps and hold +0.8 ps.

Sign-off
========

``signoff run signoff/wcb_top.toml`` took 31 min. Sign-off's timer gave
exactly the ECO stage's figures:

.. code-block:: text

   OPEN  slack        43 of 45 items passed
           fail setup/func/SS: -0.012147 ns (at least 0), u_column/release_scope_out[0]$_SDFF_PP0_/QN
                to u_port_0/slice_release_scope[0]$_SDFF_PP0_/D; 4 of 8405 endpoints miss, by 0.02381 ns in all
   FAIL  crossings    11 of 12 items passed
           fail unlisted/shift: 2 crossings with no [[crossing]] entry: mbist_mode (clk_core) to
                u_ahb.u_mbist_mode_sync.first_stage (clk_fabric), rst_core_n (clk_core) to
                u_ahb.u_core_reset_sync.first_stage (clk_fabric)
   FAIL  electrical   fail pending/*: nothing fails under the pending row wcb_top:electrical: remove the row
   FAIL  levels       fail pending/*: nothing fails under the pending row wcb_top:levels: remove the row
   FAIL  record       (figures recorded from run top-42171ee)
   SIGNOFF FAIL wcb_top (not signed off): 24 passed; failed: crossings, electrical, levels, record; open: slack

The four setup misses lie on the wire-only legs of the mid-column stage:
u_column to u_port_0 (release_scope bits 0 and 1, -12.1 and -6.3 ps), the
strip to u_column (release_scope_out[1], -4.1 ps) and u_column to the
strip (u_mbist.fail_q[36], -1.2 ps). The leg to u_port_0 for bit 0 is
ten repeaters (LVT, RVT and SLVT) of 30 to 105 ps each, and its launch
clock at u_column arrives 129 ps after the capture clock at u_port_0. The reroute moved
these legs by up to 22 ps.

Every other check passed: hold +0.7 ps at FF (u_slice_2/store_valid),
shift setup +2.638 ns and hold +7.5 ps (scan_en is timed at the shift clock
to the slice pins), clock skew 19.4 ps, port register skew 10.1 ps, clock
pin slew 33.2 ps, no slew, capacitance or fanout miss, DRC 0 violations,
LVS, equivalence, rtl, gatesim, bench (store and drain 100%, probe latency
3 cycles), coverage (99.7% lines, 99.6% branches) and mutants (96.7%).
Power over the virus window (223.943 to 1160.94 ns) is 327.9 mW, with each
slice counted at the 38.26 mW of run slice-25c5560. The top's static IR
drop over that window is within its 1.9% share:

==========  ==============  ===========================================
Rail        Drop            Worst point
==========  ==============  ===========================================
VDD         1.39%, 9.75 mV  clock_branch_pair_2_buffer (4.05, 791.37)
VSS         1.38%, 9.69 mV  output6901 (103.005, 468.18)
==========  ==============  ===========================================

With the slice's 0.32% and 0.33% (run slice-25c5560), both levels give
1.71% on each rail, 2.14% at 1.25 times the virus power, against 3%.

Crossings. In shift the core reset pin and mbist_mode are free inputs on
the core clock, and each reaches a synchronizer of the fabric domain. The
reset's entry named func and bist only, and mbist_mode had none, since it
is held by case analysis in the other modes. Commit fc5326a lists both for
shift, and ``signoff run --only crossings`` on this database then passes.

The pending rows for electrical and levels no longer hold: no pin misses
its slew limit, and the slice's report matches the views that the top
reads.

Own checks
==========

The own checks ran on the final netlists and SPEF of this run and of run
slice-25c5560.

====================  =======  ==========================================================
Check                 Result   Figures
====================  =======  ==========================================================
check-layout          pass     SLVT 12.5% of 27,158 top cells, 8.8% in the slice; 7 channels of 11.340 um; pin sides
check-scan-top        pass     197 chains, 58,109 flops, longest 353
check-reset-x         pass     RTL and final netlists of both levels, 448 cycles
check-final-sim       pass     16 runs on the final netlists, BIST faults found in all 72 macros
check-flat-timing     FAIL     setup -12.1 ps at SS, hold -7.7 ps at FF
check-clock-skew      not run  the clock tree is that of run top-ac1e016, where it passes
====================  =======  ==========================================================

The first try of check-flat-timing stopped with "the top links 10 slice
instances, not 8", since the two delay cells were named after their pins
(u_slice_6_store_valid_eco_hold...). Commit a3a8b5a finds the slices by
their reference and names the cells eco_hold_*.

Flat timing fails at slice inputs where sign-off passes: hold -7.7 ps at
FF at u_slice_4/u_store_ingress.ingress_valid (store_valid[4]), -6.1 ps in
slice 2, and setup -7.7 ps at SS from drain_ready[0], where the slice views
give +2.7 ps of hold and no setup miss. The cause is in the views:
write_timing_model leaves the SDC's 5% derates out of the setup and hold
constraints that it writes. In the slice alone at FF, store_valid reaches
the ingress_valid register in 55.2 ps of data path against a clock path of
159.1 ps, both derated, so its hold constraint is 108.7 ps; the fast view
holds 98.2 ps, which is exactly the same paths without derates (151.5 -
58.1 + 4.8 ps). Its setup constraint is -6.2 ps derated and -11.0 ps in the
view. The views are therefore optimistic by 5% of the slice's own clock and
data paths at every input, and the top's sign-off, which reads the slice
through them, with them. Commit 2954138 measures each input's checks again
with the derates when the views are written and keeps the larger value;
on the slice of run slice-25c5560 it raises every input's checks, except
scan_en's, by these amounts:

=======  ================  ================
Corner   Hold              Setup
=======  ================  ================
SS       16.1 to 24.7 ps   7.8 to 28.4 ps
TT       11.9 to 17.4 ps   5.9 to 20.2 ps
FF       9.5 to 13.3 ps    4.8 to 15.7 ps
=======  ================  ================

scan_en's setup constraint rises by 72 to 126 ps, to 1.25 to 2.24 ns. The
top was closed against the old views, so its margins at slice inputs are
smaller by these amounts than its sign-off reads. With the corrected views
on this run's final database (a probe, ``signoff run --only
slack,electrical`` with the views swapped), setup is -12.1 ps at 9
endpoints (slice inputs of slices 0, 1 and 4 down to -8.0 ps beside the
column legs) and hold -10.3 ps at FF at 267 endpoints (drain_ready[1],
store_valid, probe_out_ready), 355 ps in all.

The window at these inputs is short. At store_valid the setup check that
binds is the enable of the ingress clock gate, whose clock arrives 64.2 ps
after the slice's clock pin at FF in the slice alone, while hold binds at
the ingress registers, 159.1 ps after it. The mean register clocks of the
levels agree within 10.3 ps at SS and 9.0 ps at FF (flat, early arrivals:
the top's registers at 816.5 and 560.1 ps, the slices' at 806.2 to 816.4
and 561.0 to 569.1 ps).

After sign-off
==============

Commit ac1e016 runs the threshold-voltage swaps once more on the rerouted
database, where they need no new wire. On this run's rerouted database
(then with the 10 ps setup margin), 63 swaps gave:

.. code-block:: text

   [INFO FLW-0971] rerouted: setup -12.1 ps, hold 0.8 ps, 0 slew, 0 capacitance
   [INFO FLW-0971] flavor swaps, round 1: 53 to SLVT, 6 to RVT: setup -6.3 ps, hold 0.8 ps, 0 slew, 0 capacitance

The last miss, u_port_0/slice_release_scope[1] at -6.3 ps, is SLVT along
its whole leg. That database was not finished or signed off. The same
commit sets the top's ECO setup margin to 25 ps, so that the repair's
sizing leaves room for the reroute; run top-ac1e016 runs the stage again
from this run's routed database with both changes.

Run top-ac1e016
===============

The ECO stage ran again from this run's routed and filled database at
commit ac1e016 (setup margin 25 ps, swaps once more after the reroute),
in the same clone and with 12 threads.

==============================  =======================  =======================
Step                            top-8f6ced9              top-ac1e016
==============================  =======================  =======================
Swaps, first pass               151 SLVT, 1,221 RVT      277 SLVT, 1,221 RVT
Setup after the swaps           +10.2 ps                 +11.0 ps
Hold buffers                    479, and 2 delay cells   480, and 2 delay cells
Resized for setup               13                       37
Setup at the repair's estimate  +10.2 ps                 +5.0 ps
Reroute                         54 min, 0 violations     50 min, 0 violations
Setup, rerouted                 -12.1 ps                 -22.2 ps
Hold, rerouted                  +0.8 ps                  -5.5 ps
Swaps on the rerouted wires     63, setup -6.3 ps        33, setup -22.2 ps
Hold after them                 +0.8 ps                  +0.8 ps
==============================  =======================  =======================

The one miss is u_port_0/slice_release_scope[1] at -22.2 ps, the next
endpoint +4.7 ps. That leg is SLVT from end to end, so neither the swaps
nor the sizing move it, and the reroute decides it: +5.0 ps at the
repair's estimate, -22.2 ps after. The wider margin gained nothing there,
and commit 30f7ac2 sets it back to 10 ps. A leg of about 600 um that
starts 129 ps late needs a change of structure (the release for the south
slices taken from the strip, or a later clock at the capturing registers),
which a rebuild would carry.

Sign-off of top-ac1e016
-----------------------

Sign-off read the final database through slice views written as commit
2954138 writes them, with the slice's own OCV in their input checks (the
slice's LEF, GDS and netlist are unchanged). The pending rows for
electrical and levels were removed, and ``signoff run
signoff/wcb_top.toml --record`` renewed runs/signoff.csv:

.. code-block:: text

   OPEN  slack        40 of 45 items passed
           fail setup/func/SS: -0.02222 ns (at least 0), u_column/release_scope_out[1]$_SDFF_PP0_/QN
                to u_port_0/slice_release_scope[1]$_SDFF_PP0_/D; 4 of 8405 endpoints miss, by 0.03424 ns in all
           fail hold/func/FF: -0.009921 ns (at least 0), store_valid[2] to u_slice_2/store_valid;
                285 of 8595 endpoints miss, by 0.3883 ns in all
           fail hold/shift/FF: -0.002477 ns (at least 0), store_data[2814] to u_slice_5/store_data[254];
                261 of 9982 endpoints miss, by 0.2668 ns in all
   SIGNOFF OPEN wcb_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The other setup misses are drain_ready[0], store_valid[6] and
drain_ready[3] into their slices (-7.6, -3.1 and -1.4 ps); the worst hold
misses are store_valid, probe_out_ready and drain_ready of slices 0 to 2
(-8.3 to -9.9 ps). Every other check passes: DRC (0 violations), LVS,
equivalence, rtl, crossings, gatesim, bench, coverage (99.7% and 99.6%),
mutants (96.7%), clocks (skew 19.3 ps, port register skew 10.0 ps, clock
pin slew 33.7 ps), electrical, levels, power (327.9 mW over the virus
window) and IR (1.39% VDD, 1.38% VSS, at the same points as in run
top-8f6ced9). In shift, setup is +2.517 ns at SS.

The own checks on the final netlists: check-layout (SLVT 13.0% of 27,159
cells), check-scan-top (197 chains, 58,109 flops, longest 353),
check-reset-x and check-final-sim (16 runs; 342 of 342 releases in order
in the workload, probe latency 3 cycles, BIST faults found in all 72
macros) pass; check-flat-timing fails with setup -22.2 ps at SS and hold
-5.2 ps at FF. The hand-off SDCs of both levels load alone in a plain
OpenSTA session (slice 4,316, 4,314 and 4,316 commands; top 34,866,
34,461 and 34,866).

check-clock-skew passes on the flat netlists: within a slice 65.0 ps at
SS, 47.3 ps at TT and 38.2 ps at FF, across the hierarchy 48.7, 40.5 and
38.8 ps, insertion 837 to 913 ps at SS.

Trial on the corrected views
============================

The top flow was run again from synthesis to its global route on the
slice views of run slice-25c5560 written with the slice's OCV (12 threads,
beside CI, trial top-6d1e625). Hold repair after the clock tree inserted
1,182 buffers (1 on the old views) and swapped 5,336 slice input port
buffers for delay cells (2,218). At the global route's estimate there is
no overflow (608,029 um), and:

.. code-block:: text

   u_port_0/slice_release_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1794.89 1854.61  -59.72 (VIOLATED)
   u_slice_2/drain_ready (wcb_slice)    1417.21 1410.37    6.84 (MET)
   u_slice_1/probe_in_addr[31] (wcb_slice)  641.79  617.62  -24.16 (VIOLATED)
   u_slice_1/store_valid (wcb_slice)     635.31  613.94  -21.37 (VIOLATED)

Both misses are those of findings L20 and L21: the column leg to u_port_0,
and slice inputs left short of hold by the flow's repair, while the next
setup after the column leg is +6.8 ps at drain_ready. The trial was not
routed.
