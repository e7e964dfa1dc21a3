.. ============================================================================
.. route-33251ab.rst  Slice on the 2.7 um strap grid
.. ============================================================================

=====================================
Run route-33251ab: Slice, New Grid
=====================================

``make slice-final`` ran again from the floorplan's power grid on, with the
grid of commit 33251ab (M5 straps 2.7 um apart from half a pitch inside
the core, macro clock buffers between a strap pair) and the ECO stage
before fill. Synthesis and the macro placement were those of run
route-29a79ce. The first try of the clock tree stage stopped in the new
strap query of flow/wcb_slice/post_cts.tcl, which read the layer of a via
box (``invalid command name "NULL"``). The query now skips vias, and the
stage ran from the placed database again.

The figures up to global route are compared with those of the first grid
in the following table.

==============================  ==================  ==================
Figure                          route-29a79ce       route-33251ab
==============================  ==================  ==================
Placed setup slack (ideal)      +54.5 ps            +54.1 ps
Hold buffers after the tree     4,233               4,748
Cells after global route        33,240              33,416
Global-route overflow           0                   0
M3 use (adjusted capacity)      52.5%               56.1%
M5 use (adjusted capacity)      27.0%               30.5%
M5 capacity                     304,710             277,565
Setup slack at global route     +0.4 ps             +3.3 ps
==============================  ==================  ==================

The straps took 9% of the M5 capacity and 7% of M3, and global routing
stayed without overflow. Detailed routing converged more slowly than on
the first grid. Its violation count after each pass was the following.

.. code-block:: text

   17956  5084  4226  284  72  42  42

The 42 lay beside the strap via stacks near x = 23.5 um (shorts, metal
spacing and cut spacing on M2, M3 and M5). Two stubborn passes of about 15
minutes each cleared them, and detailed routing ended clean after 77
minutes, against 47 on the first grid.

ECO stage
---------

The ECO stage before fill (flow/wcb_slice/eco.tcl) ran twice and failed
twice. With extracted parasitics in its own session it read +43.6 ps of
setup and -24.2 ps of hold, found no setup to repair and added 118 hold
buffers (hold +6.4 ps after repair). The first run then stopped on a
margin variable that the routing stages drop. In the second, the
incremental global route of the 1,316 touched nets reported overflow
(GRT-0116) on a database that had routed clean, and with that allowed,
detailed routing reported 5,676 pins not visited and broken connections
across the design:

.. code-block:: text

   [INFO FLW-0931] ECO touched 1316 nets
   Error: drain_data[63] 2 pin not visited #guides = 37
   Error: checkConnectivity break, net drain_data[160]

The session started from the routed database without its router's guides,
so the incremental route had no routes of its own for the other nets. The
stage was taken out of the flow (commit 5edaabe), and the routed slice
went to fill and the final report as on the first grid. A working ECO must
start from the global router's state or keep the guides, as the flow's own
detailed route does.

Final report
------------

The flow's final report, on its own extraction and the SDC that it writes,
read -31.7 ps of setup and -304 ps of TNS at the slow corner. The cells
were 33,416 without taps and fill.

Sign-off
--------

``signoff run signoff/wcb_slice.toml -j 8 --record`` judged the final
database, and wrote runs/signoff.csv. It passed 25 checks, among them
bench, gatesim (24 items), equiv, lvs, routing, drc, coverage, mutants,
power, clocks, structure (with the two allowed address fields) and
crossings. Its lines for the rest were the following.

.. code-block:: text

   fail slew/func/SS: 13 pins over; worst u_merge_path.g_data_stage[7].stage_be[0]$_DFF_P_/D 0.3668 ns (at most 0.32)
   fail setup/func/SS: -0.031721 ns (at least 0), u_store_ingress.ingress_tag[4]$_DFF_P_/QN to u_region_table.g_entry[21].u_clock_gate.u_icg/ENA; 42 of 15502 endpoints miss, by 0.3025 ns in all
   OPEN  ir           1 of 2 items passed, 530 s
   fail drop/VSS: 0.54214 % (at most 0.5), 3.8 mV at u_merge_path_u_bank_8_clock_buffer (44.334, 156.6)
   SIGNOFF FAIL wcb_slice (not signed off): 25 passed; failed: levels, record; open: ir, slack, electrical

The two failures were pending rows under which nothing failed any more
(levels and record), and they were removed. The figures of the two grids
are compared in the following table.

==============================  ==================  ==================
Figure                          route-29a79ce       route-33251ab
==============================  ==================  ==================
Static drop, VDD                1.21%               0.498%
Static drop, VSS                1.23%               0.542%
Worst drop place                band and macro      bank 8 clock buffer
                                clock buffers       (44.3, 156.6 um)
Setup slack, SS                 -21.0 ps (10)       -31.7 ps (42)
Hold slack, FF                  +7.4 ps             +10.5 ps
Slew over the limit, SS         1 pin               13 pins
Power, virus run                37.6 mW             38.0 mW
Utilization (sign-off)          57.5%               57.5%
==============================  ==================  ==================

The grid took the drop from 1.2% to 0.5%, but not to the trial's 0.26%.
Both rails are worst at the clock buffer of bank 8. The strap query of
flow/wcb_slice/post_cts.tcl chose the pair at x = 45.0 to 45.3 um, whose
straps stop at y = 152.4 and 122.3 um, short of the macro's halo, and so
never reach the top row. Legalization then moved the buffer out of the
halo to x = 44.1 um, 1.5 um from the nearest pair that reaches the row
(42.3 to 42.6 um). The query must take only straps that cover the buffer's
row and a place clear of the halo. Setup and slew are worse than on the
first grid and have no repair after routing until an ECO stage works.

A query that takes only pairs whose straps cover the middle of the
buffer's row, and keeps the buffer clear of the halo, was tried on this
run's placed database (the clock tree stage alone, in a scratch folder).
The straps end at y = 156.35 um and the top row's middle lies at 156.47
um, so no pair qualified in the top and bottom rows, four buffers moved
further from a pair and bank 8 stayed where it was. The change was not
kept. The rails of the edge rows reach the straps through the followpin
vias, so the test must use the rows' rails rather than the straps' ends.
