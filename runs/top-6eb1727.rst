.. ======================================================================
.. top-6eb1727.rst  Top with the strip broadcast stage and new slice views
.. ======================================================================

===================================================================
Run top-6eb1727: Top on the Strip Broadcast Stage and New Views
===================================================================

The top was built from synthesis at commit 6eb1727 in a clone, 12 threads,
on the slice of run slice-6eb1727. It carries three changes against run
top-ac1e016: the release for slices 0 to 3 passes a second strip register
(wcb_broadcast_stage, finding L20), the slice's input budgets carry the top
clock's variation and its handshake inputs may arrive early (L21), and the
register crossing's core side keeps a served mark through a core reset
(36790d3). The ECO stage's hold margin is 15 ps (e1def37) and M6 and M7
keep 90% of their tracks in global routing (6eb1727).

Place, clock tree and global route ran on views written from the slice's
swapped database ahead of its ECO reroute (run slice-6eb1727), so that the
top started 45 minutes earlier; the ECO stage, the final stages and
sign-off read the slice's final views. At the top's global route the two
sets gave the same worst setup (-43.1 ps) and hold within 0.6 ps. The
top's stages were then called one by one (ORFS `run` and `do-finish`,
`do-gds`), since make would have redone synthesis for the newer views.
A clean rebuild from one commit, with make alone, is still to be run.

Stages
======

=========================  ==========  =========================================
Stage                      Time        Result
=========================  ==========  =========================================
Global placement           2.6 min     port buffers moved to their pins
Clock tree                 10.8 min    taps within 10.6 ps, 109 delay buffers
Global route               31.5 min    0 overflow, 596,273 um; 120 column nets
                                       with double spacing
Detailed route             63.8 min    5,463 violations after the first pass,
                                       0 at the end
ECO stage                  about 95    see below
                           min
Final stages and GDS       8.3 min
=========================  ==========  =========================================

ECO stage
=========

.. code-block:: text

   [INFO FLW-0971] before repair: setup -62.7 ps, hold -24.7 ps, 0 slew, 0 capacitance
   [INFO FLW-0971] flavor swaps, round 1: 182 to SLVT, 1103 to RVT: setup 10.1 ps, hold -23.5 ps, 0 slew, 0 capacitance
   [INFO FLW-0976] 1291 flavor swaps leave a margin short, repair follows
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO FLW-0979] 0 delay cells ahead of 0 pins short of hold, 0 still short
   [INFO FLW-0972] 6017 cells added, moved or resized
   [INFO FLW-0971] after repair: setup 0.1 ps, hold -15.5 ps, 0 slew, 0 capacitance
   [INFO FLW-0971] flavor swaps, round 1: 1282 to SLVT, 26 to RVT: setup 10.0 ps, hold -15.5 ps, 0 slew, 0 capacitance

The worst setup before repair was on the legs from the mid-column stage to
the strip (u_counters.retire_event[7] -62.7 ps, u_mbist.fail_q[43] -51.6
ps), which the swaps recovered. The repair met hold at its own estimate,
but on the extracted wires of the whole-design reroute (57.5 min, 0
violations) hold read -15.5 ps at u_release.scope_q[1] and at slice data
inputs, whose setup the repair had spent down to 0.1 ps.

Sign-off
========

``signoff run signoff/wcb_top.toml --record`` ended SIGNOFF OPEN on slack
alone:

.. code-block:: text

   OPEN  slack        39 of 45 items passed
           fail hold/func/FF: -0.015718 ns (at least 0), release_scope[1] to u_release.scope_q[1]$_DFF_P_/D;
                168 of 8607 endpoints miss, by 0.9504 ns in all
           fail hold/func/TT: -0.000667 ns (at least 0), release_scope[1] to u_release.scope_q[1]$_DFF_P_/D;
                1 of 8607 endpoints miss

The same misses stand in shift and bist. Setup is met in every mode, +9.7
ps at SS (slice data inputs), so findings L20 and L21 hold: the release
legs and the handshake inputs no longer bind. The next misses at FF are
u_slice_0/probe_in_tag[14] (-15.4 ps) and store_data inputs of slices 0,
2 and 3 (-11.7 to -10.1 ps).

Every other check passes, among them DRC (0 violations), LVS,
equivalence, rtl, crossings, gatesim, bench, coverage, mutants, clocks,
electrical, power and IR.

==========================  ====================  ====================
Figure                      top-ac1e016           top-6eb1727
==========================  ====================  ====================
Setup, SS                   -22.2 ps (4)          +9.7 ps
Hold, FF                    -9.9 ps (285)         -15.7 ps (168)
Shift setup, SS             +2.52 ns              +2.32 ns
Clock skew                  19.3 ps               26.9 ps
Port register skew          10.0 ps               18.2 ps
Clock pin slew, TT          33.7 ps               36.8 ps
Power, virus window         327.9 mW              331.3 mW
IR drop VDD / VSS           1.39% / 1.38%         1.55% / 1.36%
Placed and routed cells     27,159                29,677
==========================  ====================  ====================

The IR report (runs/ir-top-6eb1727.rst, scripts/ir_report.py) sums both
levels to 1.905% VDD and 1.631% VSS at the virus power, 2.381% and 2.039%
at 1.25 times it, against 3%.

Own checks
==========

On the final netlists of both levels:

.. code-block:: text

   slvt_share PASS wcb_top (routed): SLVT 14.2% of 29677 standard cells (limit 32%)
   channel_widths PASS wcb_top (routed): 7 channels of 11.340 to 11.340 um (limit 12 um)
   scan_shift PASS wcb_top: 197 chains, 58115 flops, longest 354 (limit 400)
   reset_xcheck PASS top netlist 6_final.v 6_final.v
   final_sim PASS 16 runs on the final netlists, 417 s
   flat_timing FAIL wcb_top flat, extracted parasitics: setup WNS -1.7 TNS -2.0 ps at SS; hold WNS -11.7 ps at FF
   clock_skew FAIL wcb_top flat, extracted parasitics: SS within 82.1 across 65.7 insertion 823..924;
     FF within 48.6 across 52.9 insertion 569..632; TT within 60.3 across 54.2 insertion 663..739
     (limits 80 within a slice, 100 across)

The final-netlist simulation acknowledged 342 of 342 releases in order in
each workload run, with a probe latency of 3 cycles, and found the planted
BIST faults in all 72 macros. Flat timing reads setup -1.7 ps at
u_slice_3's store_data[1719] boundary, which sign-off through the views
reads at +9.7 ps or better, and hold -11.7 ps at the same endpoints as
sign-off. Skew within each slice reads 82.1 ps at SS, from
u_merge_path.u_mbist.mismatch_stage[0] to u_region_table.g_entry[8].tail,
against the specification's 80 ps (65.0 ps in run top-ac1e016); its cause
in the slice's new tree has not been traced.

Not done in this run: the hold of the 168 endpoints. Each has setup that
its own delay cell could use, as at the release port, where the path from
release_scope[1] holds six buffers and still misses; the cause is that the
reroute takes back what the repair's estimate gave, so the next round is a
hold-only pass on the rerouted wires, with delay cells ahead of the pins,
followed by an incremental route.
