.. ======================================================================
.. top-42171ee.rst  Top rebuilt from the C2 RTL with spaced column nets
.. ======================================================================

================================================
Run top-42171ee: Top from the C2 RTL to Sign-off
================================================

The top was rebuilt from synthesis at commit 42171ee, which holds the C2
RTL of the release sequencer (commit 5e72ab8), the reset repeaters named
apart from their nets (commit f4c2fea) and three flow changes made from the
reports of run top-57004d5 and trial-5e72ab8. It ran in the clone of run
signoff-dd154e7, brought forward to 42171ee with its top results moved
aside, on the final slice views of that run (the slice's RTL, constraints
and flow are unchanged since), with 12 threads.

Causes and fixes
================

Column nets. At sign-off of run top-57004d5 the path from the mid-column
stage to u_port_0 spent 457 ps of its 912 ps in wire, in nine hops whose
buffer inputs saw 150 to 228 ps of slew:

.. code-block:: text

   u_column/_155_/Y (INVx4)                 28.4 fF   21.8 ps   1032.5
   wire11549/A (BUFx12f)          152.9 ps slew       47.0 ps   1079.4
   wire11548/A (BUFx12f)          227.8 ps slew       75.0 ps   1194.0
   ...
   u_port_0/_106_/C (AND3x2)      175.1 ps slew       57.7 ps   1809.5
   slack (VIOLATED)                                   -89.4 ps

The extraction rules of the kit give an M7 wire of minimum width 0.123
fF/um of coupling to each neighbour at the minimum spacing of 0.032 um,
so about 0.26 fF/um with both tracks beside it taken, against the
0.147 fF/um of the estimate. With one free track on each side (spacing
0.096 um) the coupling is 0.051 fF/um a side, about 0.11 fF/um in all. M7
admits no width between 0.032 and 0.16 um, so flow/wcb_top/pre_global_route.tcl
gives a spacing-only rule to every signal net whose pins span more than
100 um and whose driver has less than 300 ps of setup slack: 215 nets in
this run.

Release port. The C2 RTL registers every release input with nothing in
front of it. In trial-5e72ab8 the flow's hold repair stalled at
u_release.ack_ready_q (-32.9 ps) although each register had more than
+120 ps of setup at SS. flow/wcb_top/post_cts.tcl now gives every top
register whose worst hold path starts at an input port a delay chain of
its own at its D pin, the first of nine chains (BUFx2 to two HB4 cells)
that meets the hold margin and keeps half the setup margin.

Units. The post-clock-tree steps compared path slacks, which the timer
gives in the libraries' unit (ps), with margins written in seconds, so the
hold margin of 8 ps acted as 0 in the slice-input swap and the new step.
With ps on both sides the swap now changes 854 port buffers (698 in the
trial).

Fabric reset in shift. The path from rst_fabric_n to its synchronizer's
first stage missed hold by 4.0 ps at FF in shift mode, which the flow does
not time; that D pin gets one HB1 cell.

Results so far
==============

The following table holds the top's stage figures against run top-57004d5.

=====================================  ====================  ====================
Figure                                 top-57004d5           top-42171ee
=====================================  ====================  ====================
Synthesis and floorplan                (kept)                3 and 2 min
Repair after placement                 2,853 buffers         2,864 buffers
Core clock taps after legalization     16.5 ps               16.5 ps
Release registers, hold after tree     -73.9 ps              +5.2 to +11.5 ps
Slice input port buffers swapped       (margin read as 0)    854
Column nets with the spacing rule      none                  215
Global-route overflow                  0                     0
Global-route setup (estimate)          +0.7 ps               -38.5 ps
Global-route hold (estimate)           -35.6 ps              -10.2 ps
Detailed route, first pass             36.6 min              about 85 min
=====================================  ====================  ====================

The release registers' hold figures after the tree are those of the same
step run on the clock-tree database of trial-5e72ab8 (setup +21.7 to
+45.1 ps there). At the global route's estimate the worst setup is
u_column/mbist_done_out[1] to u_mbist.mbist_fail[23] in the strip
(-38.5 ps), the mid-column stage's other long leg; the estimate reads the
spaced nets at the platform's 0.147 fF/um, above their extracted
capacitance. The worst hold is at the release registers (-10.2 ps at
u_release.scope_q[1]) and the slices' probe_in_valid inputs (-4.3 ps),
where the repair after global route kept the 40 ps setup margin.

Detailed routing reached 0 violations in 3 h 5 min, against 81 min in run
top-57004d5: its first two passes took 73.6 and 96.0 minutes (4,294 and
481 violations) against 36.6 and 34.7, on a machine that showed 14% of its
time taken by the host. Whether the spacing rule is the cause was not
measured. The final stages took 15 minutes.

Sign-off
========

Sign-off of the final database is SIGNOFF FAIL. With the netlist's names
apart, equivalence, rtl, structure, crossings, gatesim, power, IR and
parasitics ran and found nothing beyond their stale pending rows, which
are removed. Placement, size, design, grid, routing, LVS, corners, macros,
bench, coverage and mutants pass.

.. code-block:: text

   fail setup/func/SS: -0.075796 ns (at least 0), u_column/mbist_fail_out[30]$_SDFF_PP0_/QN
        to u_mbist.any_fail$_SDFFE_PP0P_/D; 79 of 8209 endpoints miss, by 4.317 ns in all
   fail hold/func/FF: -0.009374 ns (at least 0), release_scope[1] to u_release.scope_q[1]$_DFF_P_/D;
        8 of 8399 endpoints miss, by 0.03308 ns in all
   fail slew/func/SS: 1 pins over; worst u_port_0/_098_/A 0.3965 ns (at most 0.32)
   note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The following table compares the column and port endpoints at sign-off.

===================================================  ===============  ===============
Endpoint (setup at SS, hold at FF)                   top-57004d5      top-42171ee
===================================================  ===============  ===============
u_port_0/slice_release_valid, setup                  -89.4 ps         above +38 ps
u_port_0/slice_release_scope[3], setup               not read         -24.7 ps
u_counters.alloc_event[7], setup                     -61.1 ps         +32.6 ps
u_mbist.any_fail, setup                              -45.7 ps         -75.8 ps
u_column/mbist_start_out, setup                      not read         -45.9 ps
u_column/release_valid_out, setup                    not read         -36.0 ps
Release registers, hold                              -34.4 ps         -9.4 ps
Release registers, setup                             (old RTL)        +45.8 ps worst
u_slice_0/probe_in_valid, hold                       not read         -1.5 ps
rst_fabric_n synchronizer, hold in shift             -4.0 ps          +6.2 ps
===================================================  ===============  ===============

Of the 79 setup misses, 72 are BIST results from u_column to
u_mbist.mbist_fail and any_fail, which pass about 165 ps of combining
logic in the strip after 690 um of wire (finding L18). The strip's own
launches to u_column miss by up to 45.9 ps; their figures in run
top-57004d5 were not read.
The slew miss is on core_mbist_sync_south_0, the last hop of the BIST
mode repeater chain of reset_trunk.tcl, whose nets the resizer may not
touch.

The rest of the run: drc passes (0 markers in the 304 windows drawn, 52
min), clocks, sdc, constrained and exceptions pass (clock skew 18.5 ps,
port register skew 11.8 ps, clock pin slew 40.4 ps at TT, mean arrival
896.1 ps at SS), IR drops 1.34% of VDD at clock_branch_pair_1_buffer and
1.26% of VSS against 1.9%, power is 312.8 mW, and the design has 28,319
placed cells at 83.2% utilization with 558,449 um of wire. levels fails
because the slice's report of run signoff-dd154e7 predates the change of
rtl/top/wcb_release_sequencer.sv, which the slice configuration reads;
record was open on figures that runs/signoff.csv now holds.

The own checks ran beside sign-off on the same netlists. The layout
checks, scan shift through the top (197 chains, 58,011 flops, longest
328), the four-state reset at both levels and the final-netlist simulation
(16 runs: 368 of 368 releases acknowledged in order in the workload, probe
latency 3 cycles, BIST passes and finds its planted faults) pass. Flat
skew passes: 68.3 ps within a slice and 53.9 ps across the hierarchy at
SS, 43.9 and 37.3 ps at FF. Flat timing fails with sign-off's setup
(-75.8 ps) and hold -7.2 ps at FF at probe_in_valid into u_slice_0's probe
lookup register, which the top alone reads at -1.5 ps. The slice's own
scan shift and the IR report and maps were not run on this pair.

ECO stage
=========

flow/eco.tcl ran on a copy of the routed database (four threads). Its
timer gave sign-off's setup and hold, and it found the margins unmet:

.. code-block:: text

   [INFO FLW-0971] before repair: setup -75.8 ps, hold -9.9 ps, 1 slew, 0 capacitance
   [INFO RSZ-0032] Inserted 63 hold buffers.        (hold +6.5 ps, estimated)
   final | ... | -73.198 | ... | u_mbist.mbist_fail\[23\]$_SDFFE_PP0P_/D
   [INFO FLW-0972] 544 cells added, moved or resized

Hold closes at the estimate, but sizing gains only 2.6 ps of setup on the
strip legs, so the stage was stopped before its two-hour reroute, and its
result is not the database that was signed off.
