.. ============================================================================
.. probe-dd154e7.rst  Parasitics that the timer reads after routing
.. ============================================================================

======================================
Run probe-dd154e7: Parasitics Probe
======================================

The repair after routing of run eco-635a708 sized on wire-load models
(EST-0027) although it had read a SPEF. To find why, the slice's routed
database of the clean rebuild of commit ad64590 (the routing stage of run
signoff-dd154e7) was loaded in a session of its own with the flow's SDC,
two corners and two threads, extracted with the kit's rules, and timed
under each way of giving the timer its parasitics, in the order below.

.. code-block:: text

   PROBE have_routes 1
   PROBE no parasitics: setup 116.8 ps, hold -14.9 ps, 0 slew, 0 cap
   PROBE spef, no corner: setup 10.5 ps, hold 10.5 ps, 0 slew, 0 cap
   PROBE spef, each corner: setup 10.5 ps, hold 11.4 ps, 0 slew, 0 cap
   PROBE placement estimate: setup 54.2 ps, hold -1.8 ps, 0 slew, 0 cap
   PROBE placement estimate, then spef: setup 10.5 ps, hold 11.4 ps, 0 slew, 0 cap
   PROBE global route estimate: setup 36.0 ps, hold 15.0 ps, 0 slew, 0 cap
   PROBE global route estimate, then spef: setup 10.5 ps, hold 11.4 ps, 0 slew, 0 cap

A SPEF read without -corner reaches only one of the two corners, and the
other keeps no parasitics, which is the wire-load fallback that the repair
reported. Read once for each corner, the extracted wires give +10.5 ps of
setup and +11.4 ps of hold, the figures of the slice's sign-off (runs
route-6dd6d19 and signoff-dd154e7). An estimate made before the SPEF is
replaced by it on every net, so the resizer can keep its estimate for the
nets that it changes while every other net carries extracted wires. The
global routes are stored in the routed database (have_routes 1), and their
estimate read setup 25.5 ps better than extraction on this slice.

flow/route_eco.tcl now makes the global-route estimate and then reads the
SPEF for each corner. The repair after routing stays off (ROUTE_ECO = 0)
until a run has shown it to improve a routed level; it was not run again
in this session.
