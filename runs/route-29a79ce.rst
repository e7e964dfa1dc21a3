.. ============================================================================
.. route-29a79ce.rst  First routed slice and its sign-off run
.. ============================================================================

=====================================
Run route-29a79ce: Routed Slice
=====================================

``make slice-final`` took the 30-entry slice of commit 29a79ce from an empty
work folder to GDS, with four threads up to placement and eight after it.
``signoff run signoff/wcb_slice.toml -j 6`` then judged the routed database.
It was the first full sign-off run of the slice. The stages and their times
are given in the following table.

=================  ===========  ===========================================
Stage              Time         Result
=================  ===========  ===========================================
Synthesis, place   15 min       25,944 cells, +54.5 ps (ideal clocks)
Clock tree         2 min        4,233 hold buffers, setup +0.9 ps
Global route       4 min        no overflow, setup +0.4 ps
Detailed route     47 min       0 violations after 9 passes, 15 GB
Final report, GDS  4 min        setup -21.0 ps on extracted parasitics
Sign-off           12 min       SIGNOFF FAIL
=================  ===========  ===========================================

The router's own count fell as follows.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 14394.
   [INFO DRT-0199]   Number of violations = 2982.
   [INFO DRT-0199]   Number of violations = 187.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off failed five checks and passed 24, among them bench, gatesim
(24 items), equiv, lvs, routing, drc, placement, grid, crossings, clocks,
sdc, exceptions, constrained, coverage (100% lines and branches) and
mutants (29 of 30). Its lines for the failed checks were the following.

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 24 s
   FAIL  electrical   16 of 19 items passed, 194 s
         fail slew/func/SS: 1 pins over; worst u_merge_path.g_data_stage[6].stage_data[61]$_DFF_P_/D 0.327 ns (at most 0.32)
   FAIL  slack        52 of 54 items passed, 195 s
         fail setup/func/SS: -0.020963 ns (at least 0), u_store_ingress.ingress_tag[20]$_DFF_P_/QN to u_region_table.occupancy[5]$_SDFF_PP0_/D; 10 of 15502 endpoints miss, by 0.08805 ns in all
   FAIL  ir           0 of 2 items passed, 643 s
         fail drop/VDD: 1.2136 % (at most 0.5), 8.49 mV at u_region_table.g_entry[29].bar[3]$_SDFF_PP0_ (38.313, 19.71)
         fail drop/VSS: 1.2289 % (at most 0.5), 8.6 mV at u_merge_path_u_bank_4_clock_buffer (8.586, 156.6)
   ERROR record       0 of 1 items passed, 0 s

The main figures of the run are given in the following table.

==============================  ===================================
Figure                          route-29a79ce
==============================  ===================================
Placed cells (no taps)          33,240
Utilization (sign-off)          57.5%
Setup slack, SS                 -21.0 ps (10 endpoints, -88 ps)
Hold slack, SS / TT / FF        +30.2 / +20.5 / +7.4 ps
Clock arrival at registers, SS  280 ps (mean)
Power, virus run, TT            37.6 mW, of which macros 15.5 mW
Static drop, VDD / VSS          1.21% / 1.23%
Router markers                  0
==============================  ===================================

Structure failed on the six low address bits of store_addr, which are not
read, and of drain_addr, which are tied to zero. Both follow from the
64-byte line of the interface, so they are now listed under ``[[allow]]``
with that reason. Record failed because runs/signoff.csv had no row for
the slice yet.

Setup missed on register paths from the store ingress through the region
match into the occupancy count, 21 ps at worst, and one slew limit missed
by 7 ps. Both appeared only with extracted parasitics, since global route
had left +0.4 ps. The flow now repairs the routed database on extracted
parasitics before fill (flow/wcb_slice/eco.tcl), with a setup margin of
10 ps, and routes again only the nets on cells that it changed.

IR drop
-------

The drop was 2 to 4 mV across the logic band and 5 to 8.5 mV beside the
macros and at the top and bottom rows. The worst cells were the nine macro
clock buffers, which sat at the core edge beside their macros, between two
M5 straps 10.8 um apart. The M2 rail is 18 nm wide, about 46 ohm/um, so
the drop along a rail grows with the square of the distance to the nearest
strap. The M5-to-M6 vias and the M2-to-M5 stacks carried 1.4 mV and
0.7 mV at most.

Four grids were tried on the routed database in scratch sessions: the grid
was rebuilt with ``pdngen``, and sign-off's own IR script ran on it with the
same instance powers. The results are given in the following table.

=============================================  ========  ========
M5 core straps                                 VDD       VSS
=============================================  ========  ========
10.8 um pitch, offset 2.7 um (this run)        1.21%     1.23%
5.4 um pitch, offset 2.7 um                    1.08%
2.7 um pitch, offset 2.7 um                    0.57%
2.7 um pitch, offset 1.35 um, macro clock      0.26%     0.24%
buffers centred on a strap pair
=============================================  ========  ========

With the last grid, 0.26% of the supply at the virus power is 0.33% at 1.25
times that power, within the slice's share of 0.5%. The slice flow now
builds that grid (flow/wcb_slice/pdn.tcl) and places each macro clock
buffer between a VDD and a VSS strap (flow/wcb_slice/post_cts.tcl). The
straps take about 14% of the M5 tracks, against about 4% before, which R9
and R13 must cover again at global route.

Macro power
-----------

The macros counted 15.5 mW, against 12.6 mW for nine macros at 1.4 mW in
R8. The extra 2.9 mW are the Liberty leakage of the register file view,
0.13 mW a macro, and the switching power of the nets that the macros
drive, 0.16 to 0.33 mW a macro, which the power report gives to the
driving instance. The leakage is still in the run-time copy of the
Liberty that flow/liberty_strip_power.py writes. This was not changed in
this run.

Congestion
----------

doc/images/wcb_slice_congestion.png is the global router's map of this
run's database (``make slice-pictures``), routed again in the picture's
session with the flow's layer settings. Usage is given against the router's
capacity after its 0.25 adjustment and the blockages. The logic band stands
at 70 to 100% with no overflow, densest west of the middle, where the store
buses turn into the merge path. The macro channels stand at 30 to 60%.

Own checks on the routed netlist
--------------------------------

The scan shift simulation and the four-state reset simulation ran on the
routed netlist that sign-off wrote (layout/final.v). Their last lines were
the following.

.. code-block:: text

   scan_shift PASS wcb_slice: 24 chains, 7079 flops, longest 295 (limit 400)
   RESET_XCHECK PASS wcb_slice control outputs known for 448 cycles after reset
