.. ============================================================================
.. eco-635a708.rst  Route-stage repair of the top on extracted wires
.. ============================================================================

=========================================
Run eco-635a708: Route-Stage Repair, Top
=========================================

The top's routing stage ran again from the global-route database of run
top-6dd6d19, with six threads and flow/route_eco.tcl of commit 635a708 in
the same session as detailed routing. Against the try of run top-6dd6d19,
the repair now read the extracted wires through a SPEF, let incremental
global routing leave congestion to the router, and read the top's SDC again,
so that the fabric chain's port delays counted. A first rerun (started
17:28) was killed by the system when two detailed routes, two sign-off runs
and CI ran at once and memory ran out; this one ran with the machine
otherwise quiet after its first hour.

The repair's own lines follow. The timer's figures are in the flow's SDC,
which leaves the test inputs free, so they are not sign-off's.

.. code-block:: text

   [INFO FLW-0951] before repair: setup -483.1 ps, hold -8.0 ps, 113 slew, 5 capacitance
   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0038] Inserted 17 buffers in 220 nets.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO RSZ-0051] Resized 290 instances: 224 up, 0 up match, 0 down, 66 VT
   [INFO FLW-0952] 26 cells added, 477 moved or resized, 945 nets to route again
   [INFO DRT-0199]   Number of violations = 3727.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0951] after repair: setup -497.3 ps, hold -14.5 ps, 126 slew, 18 capacitance

Routing the touched nets again took the router's full passes, 45 minutes,
and ended clean. Every figure was worse after the repair. The resizer
estimates the wires of the nets that it changes from its own parasitics,
which the routing stage does not have, so it sized and buffered on
wire-load models, and the router's new wires then differed from what it
had assumed.

The repair is therefore off by default (ROUTE_ECO = 0 in both levels'
settings), and the flow's results are those without it, as in runs
top-6dd6d19 and route-6dd6d19. Not tried: estimate_parasitics from the
global routes ahead of the repair, so that the resizer's estimates exist,
and repair by explicit cell swaps and buffer insertion at chosen pins, which
needs no estimate. The final stage and sign-off were not run on this
database.
