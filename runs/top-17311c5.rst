.. ============================================================================
.. top-17311c5.rst  First routed top and its sign-off
.. ============================================================================

=====================================
Run top-17311c5: Routed Top
=====================================

The top of commit 17311c5 ran from synthesis to GDS with six threads, on the
views of the routed slice of run route-33251ab. Two changes of the flow
made it routable and gave its clock a common express run:

- The slice abstract leaves M6 open between its supply straps (commit
  88f299d, finding L6). The top's core M6 straps are kept off the slices by
  obstructions that stand only while pdngen runs; 7,888 V6 vias still join
  the top's M7 straps to the slices' M6 pins.
- The core clock is fed at slice 3's channel by an express run of three
  buffers, with chains north to slice 7 and south to slice 0 and the strip
  (commit 17311c5, finding L4). Hold repair may use the HB delay cells.

Global route
------------

Global routes in a scratch session, with the flow's layer settings and
three congestion iterations, of the tree databases of run top-29a79ce (M6
blocked) and of this run (M6 open):

===============================  ==================  ==================
Figure                           M6 blocked          M6 open
===============================  ==================  ==================
M6 capacity                      470,624             1,317,100
M7 capacity                      435,344             2,060,440
Total overflow                   228,289             0
Nets over capacity               510                 0
===============================  ==================  ==================

With M6 blocked, 510 nets with pins on both sides of a slice (port gates
of the slice port logic and the slice resets) ran straight across a slice
where no layer runs east to west. The flow's own global route stage then
had no overflow, and detailed routing ended clean after 46 minutes:

.. code-block:: text

   2386  164  58  1  1  0

Clock tree
----------

The taps balanced within 15.9 ps at about 821 ps (slow corner, placement
parasitics), with 213 delay buffers against 323 for the chain of run
top-29a79ce. Setup repair left no miss. Hold repair stopped with 482
endpoints short, worst -39.3 ps at the fast corner:

.. code-block:: text

   [INFO RSZ-0046] Found 4233 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst path showed why. The release port's input delay counts from a
top register's clock (u_counters at tap 2, 18 delay buffers), and the
capture register is at tap 0 (14 delay buffers, two more trunk stages).
OpenSTA gives the reference clock no credit for the trunk that both share
(``clock reconvergence pessimism 0.0``), so 5% OCV applies to both whole
clock paths. And the BUFx2 chains run 1.94 times faster at the fast corner
than at the slow one, the trunk stages only 1.4 times, so taps balanced at
the slow corner part by about 31 ps at the fast one. The release port's
registers then had no window between setup and hold. Among the slice
inputs left short, the worst (store_data of slices 5 to 7, -28 ps) had
120 ps of setup to spare: hold repair had stopped at the release port.

After this run, each slice input's port buffer left short of hold is
swapped for a delay cell that meets hold and keeps setup (commit
f336ceb). Tried on this run's tree database, it swapped 432 buffers and
left no slice input short and no setup miss.

At global route the setup repair stopped at -81 ps, from the core reset
synchronizer in the strip to slice 7's port registers, 870 ps of wire and
buffers over 1.2 mm. The synchronizers now stand mid-column.

Sign-off
--------

``signoff run signoff/wcb_top.toml`` (39 minutes, of which 23 in drc) was
run with the views of the slice of run route-3d45411, not those the top
was built on. It passed placement, grid, routing, antenna, drc and lvs
(each failing only on its stale pending row), corners, sdc, constrained,
exceptions, bench, coverage, mutants, design, size and goals.

It could not read the final netlist:

.. code-block:: text

   ERROR: Cannot add cell `\clock_register_tap_0_delay_1' because a signal
   with the same name was already created

The balancing script gave each delay buffer and its output net one name,
so rtl, structure, crossings, equiv, gatesim, power and ir did not run, and
202 clock nets had no parasitics. Commit c10d64d names the nets apart.

===============================  ==========================================
Figure                           Sign-off, run top-17311c5
===============================  ==========================================
Placed cells                     26,285 (8,544 synthesized)
Utilization                      82.8%
Setup, func and bist, SS         -163 ps, 253 endpoints (reset synchronizer
                                 to the slice ports)
Hold, func, FF                   -82 ps, 3,075 endpoints (port inputs into
                                 the slices, release port)
Hold, shift, SS                  -147 ps, rst_core_n to the synchronizer
Port register skew               83.5 ps at FF (limit 46.9)
Clock slew at TT                 198.6 ps (limit 60), fabric clock leaves
Slew                             211 pins over 0.32 ns at SS, worst 0.63 ns
Clock latency, top registers     874 ps at SS
===============================  ==========================================

The routed trunk was slower than the M7 wires of the balancing: express
buffer 1's stage took 78 ps at the fast corner against 44 ps estimated.
The slices' clock pins therefore arrive later than the top's registers at
every corner, and the port inputs into the slices miss hold by up to 82 ps
at the fast corner. Clock nets now route on M6 and M7, and slew repair
after global route aims 20% inside the limit (commit c10d64d).

The views of the slice changed between the build and sign-off, and hold at
the slice pins depends on them, so the hold figures are those of a top not
built for these views.
