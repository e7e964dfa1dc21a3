.. ============================================================================
.. top-6dd6d19.rst  Top with the trunk on M6 and M7 and five own chains
.. ============================================================================

=====================================
Run top-6dd6d19: Top to Sign-off
=====================================

The top ran from synthesis to GDS with six threads on the slice views of
run signoff-f70d5f8, with the flow of commit 6dd6d19, and sign-off and the
own checks ran on the result at commit 867896a. The changes of the flow
were these:

- A fifth scan port pair. The top's 1,296 core flops fill four chains of
  324 (192 to 195) and its 67 fabric flops chain 196, timed on clk_fabric,
  so no top flop stands ahead of a slice's chain any more (finding L8).
- The flow's bound on rst_core_n covers only the test-mode bypass through
  core_reset_sync, and the pin's paths to its synchronizers and port gates
  keep sign-off's one-period bound (finding L11).
- The trunk's express run in the east column, trunk nets with a free track
  on each side, and clock nets on M6 and M7 in global routing (finding
  L10).
- The route-stage repair on extracted wires (flow/route_eco.tcl).

Two tries of the flow failed on the way. The first floorplan stopped with
a crash of the timer in an exception through a net:

.. code-block:: text

   sta::dbNetwork::id(sta::Net const*) const in /usr/local/bin/openroad.bin
   sta::ExceptionThru::matches(sta::Pin const*, ...)
   Command terminated by signal 11

The exception now names the driver pin of core_reset_sync. The routing
stage then stopped in the repair's incremental global route:

.. code-block:: text

   [INFO FLW-0951] before repair: setup 63.6 ps, hold -7.8 ps, 0 slew, 0 capacitance
   [INFO FLW-0952] 5 cells added, 10 moved or resized, 31 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion.

The repair's figures were those of wire-load models, since the timer reads
extracted wires only from a SPEF; on the extracted wires of the same
database the worst setup is -126.9 ps with 113 slew misses. Both faults are
mended (commits 5a6af75 and e94dd90), and the top of this run was finished
from the routed database as it stood before the repair, with no repair
after routing. A second run of the routing stage with the mended repair
(top_b in the build folder) had not finished when this record was written.

Both scan ports of chain 196 carried their delays through a pattern in
braces, whose escaped brackets reached the timer as written, so the flow
timed neither port and sign-off's sdc check failed to read the SDCs. The
pattern is quoted now (commit 8815867), and sign-off ran with it.

The following table holds the run's figures against those of run
signoff-f70d5f8.

===================================  ===================  ===================
Figure                               signoff-f70d5f8      top-6dd6d19
===================================  ===================  ===================
Slice taps before balancing, SS      833.0 to 837.0 ps    886.4 to 891.0 ps
Register taps after balancing        within 14.7 ps       within 14.8 ps
Global-route overflow                0                    0
Global-route setup (estimate)        -28.6 ps             -66.7 ps
Detailed route                       50 to 60 min         50 min, 0 left
Cells, sign-off                      26,412               26,945
Setup, SS                            -228.2 ps            -126.9 ps
Setup at rst_core_n's synchronizer   -228.2 ps            -39.5 ps
Hold, FF                             -39.9 ps, 1,039      -7.5 ps, 3
Port register skew, SS               94.1 ps              21.0 ps
Clock pin slew, TT                   39.5 ps              30.8 ps
Slew misses, SS                      106                  113
Capacitance misses                   8                    5
DRC markers (M4.S.1)                 4                    4
Skew across the hierarchy, SS        182.3 ps             95.0 ps
Skew across the hierarchy, FF        152.1 ps             75.7 ps
Skew within a slice, SS              95.7 ps              95.7 ps (same slice)
Flat setup, SS                       -226.1 ps            -126.9 ps
Flat hold, FF                        -46.0 ps             -7.5 ps
equiv, rtl, crossings                fail                 pass
clocks, constrained                  fail                 pass
Verdict                              SIGNOFF FAIL         SIGNOFF FAIL
===================================  ===================  ===================

The setup miss is on slew-degraded column nets: the worst path runs from
u_column/mbist_fail_out[3] to u_mbist.any_fail in func and bist, and 88
endpoints miss by 1.01 ns in all. The hold miss is the fabric chain's head,
scan_in[196] to the scan input of the fabric reset synchronizer's first
stage, which the flow never timed (see above). The four DRC markers stand
where those of run signoff-f70d5f8 stood, so they come from the floorplan
or grid, not from this routing; their cause was not traced.

The top's power and IR figures of this run leave out the slices: sign-off
counts a slice's power from the slice's own run only on the GDS that it
judged, and the views of run signoff-f70d5f8 had been written again after
that run. The top reports 19.9 mW, 1.04% VDD and 1.10% VSS drop, which are not the
design's figures; the valid figures of the top remain those of run
signoff-f70d5f8 (317.3 mW, 1.49% VDD, 1.21% VSS). The levels check is
open for the same reason.


The own checks ran on this top's final netlist with the final netlist of
the slice of run signoff-f70d5f8. Flat timing and skew (scripts/flat_sta,
extracted parasitics of both levels) fail on the figures above: skew across
the hierarchy is now within its 100 ps at every corner, with the trunk's
halves equal, and skew within a slice still fails on that slice's own 95 ps.
The final-netlist simulation (scripts/final_sim, 16 runs) passes: probe
latency 3 cycles, 434 of 434 releases acknowledged in order in the
workload, BIST passing on all 72 macros and the planted faults found.
Scan shift through all 197 chains passes (57,995 flops, longest 324), and
the layout checks pass: SLVT 10.8% of 26,945 cells, channels of 11.34 um,
11,464 signal pins on their sides in slice order. The four-state reset
simulation of the top's final netlist with the slice's passes (control
outputs known for 448 core cycles after reset).
