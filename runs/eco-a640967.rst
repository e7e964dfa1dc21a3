.. ============================================================================
.. eco-a640967.rst  ECO stage on the routed slice, taken out again
.. ============================================================================

=============================================
Run eco-a640967: ECO on the Routed Slice
=============================================

The slice of run route-3d45411 left 8 pins over the 0.32 ns slew limit at
the slow corner, all on one net: the store tag bit 23 that a BUFx5 drives
into 24 entries of the region table, spread over 62 um. An ECO stage was
written (commits acb1df8 to a640967) that reads the routed database and the
final SPEF in a session of its own, swaps or splits drivers of pins over a
slew target 15% inside the limit, legalizes only the changed cells, takes
up the wires of their nets and routes them again with the global router in
incremental mode and the detailed router. It was run on the slice of run
route-3d45411 and on the slice that ``make`` built from a clean checkout.
It did not produce a clean route and was taken out at commit b650b77.

What the runs showed
--------------------

A stronger driver barely helps where the wire sets the slew. The first
version only grew drivers:

.. code-block:: text

   [INFO FLW-0960] round 0: 43 pins over 272.0 ps
   [INFO FLW-0963] place4323: BUFx5_ASAP7_75t_L to BUFx8_ASAP7_75t_L for a slew 1.26 times the target
   [INFO FLW-0963] place4323: BUFx8_ASAP7_75t_L to BUFx12_ASAP7_75t_L for a slew 1.19 times the target
   [INFO FLW-0963] place4323: BUFx12_ASAP7_75t_L to BUFx24_ASAP7_75t_L for a slew 1.17 times the target

The second version grew only drivers of strength 2 or less and gave the
pins over the target a BUFx4 of their own at their centre (three nets, 14,
10 and 12 pins). The routing of the touched nets then failed in three
ways, each seen once:

=========================================  ======================================================
Route of the touched nets                  Outcome
=========================================  ======================================================
As written, on route-3d45411               721 violations after the first pass, 396 after the
                                           second; stopped in the third with DRT-1231 on
                                           u_merge_path.u_mbist.write_row[2] SI, a pin of an
                                           untouched net 48 um from the nearest change
Pin access run again first (clean          11,188 violations at 80% of the first pass; stopped
checkout)                                  by hand
Pin access as the flow left it, and the    DRT-1231 on u_egress_queue.g_slot[0].data[189] SE;
net of a pin without access point taken    after that net was taken up, 1,005 violations fell
up and routed again (clean checkout)       to 350 and stayed there for 60 passes
=========================================  ======================================================

The 350 violations were metal spacing on M1 and M2 (215), shorts on M2 to
M5 (68) and end-of-line keep-outs (48). The passes took no time, so the
router was not working on them. The stage also failed to write its DRC
report, since the report's path was passed to ``tee`` inside braces and
not substituted, so where the violations lay was not recorded.

The earlier ECO attempt of run route-33251ab also failed in a session that
read the routed database afresh. Why the router leaves violations there
that it does not work on was not established. The next attempt is to run
the ECO inside the flow's own route stage, after the detailed route and
with its state in memory, which costs a rerun of the slice's detailed route
(72 minutes) and was not tried in this run.

The slice therefore goes to sign-off as routed, with its 8 slew misses
listed in signoff/pending.
