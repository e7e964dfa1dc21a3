.. ============================================================================
.. top-29a79ce.rst  Top placed on the 30-entry slice, and its first tree
.. ============================================================================

=====================================
Run top-29a79ce: Top Placement
=====================================

The top of commit 29a79ce was synthesized, floorplanned and placed twice,
with four threads: first on the views of the placed 30-entry slice (the
views that CI uses), then on the views of the routed slice of run
route-29a79ce. Each view was written in a session of its own for one
corner, from the SDC without its driving cell. The bump map was written
again for the slice height of 157.14 um. Slack is from a fresh session on
the placed database at the slow corner, with ideal clocks and the wires
estimated on M7.

===============================  ==================  ==================
Figure                           placed slice views  routed slice views
===============================  ==================  ==================
Synthesized cells                8,544               8,544
Placed cells (no taps)           21,087              21,075
Of which buffers                 13,114              13,102
Tap cells                        20,384              20,384
SLVT share                       10.6%               10.5%
Worst setup slack                -13.7 ps            +56.9 ps
Total negative slack             -13.7 ps            0
Channels between slices          11.34 um            11.34 um
===============================  ==================  ==================

On the placed slice's views the only miss was one crossing path from the
AHB address to the register read data, bounded by one core period. On the
routed slice's views there was none. The three port-gate misses of the
stand-in views (run place-8d570ae and earlier) did not return.

The first placement on these views had 75 misses, all from the top's
scan_in pins to the slices' scan inputs at the north end, up to 290 ps,
because the flow's SDC timed them at the core period. The scan inputs reach
a flop only through its scan input, which captures only in shift, and
shift times them at 10 ns. Their setup is now false at speed, with hold
still checked (constraints/wcb_top.mission.sdc).

The count of 21,075 cells is 76% over the 12,000 of the requirements. Of
them 13,102 are buffers, and the port buffers alone are one for each of the
10,880 slice signals that leave at the west and east edges, as R12 found.

The flow's own report in the placement stage read -506 ps and -28.1 ns of
TNS for the second database, on the crossing paths from the AHB block. A
fresh session on the same database read +56.9 ps. The stage reports from
parasitics estimated before detailed placement, so the fresh figure is the
one recorded.

Clock tree trial
----------------

The top's clock tree stage then ran once on the second database, with the
trunk of flow/wcb_top/clock_trunk.tcl (a BUFx16f in each channel up the
column, a tap for each slice and one for the registers near each channel)
and the balancing of flow/wcb_top/post_cts.tcl, which reads the slice's
insertion delay from its view. The tool's lines were the following.

.. code-block:: text

   [INFO FLW-0921] slice insertion delay 349.5 ps at the slow corner
   [INFO FLW-0923] round 0: 430 delay buffers, 17.3 ps each
   [INFO FLW-0925] core clock taps within 16.8 ps, 495 delay buffers
   [INFO RSZ-0094] Found 721 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 175 hold buffers.

The taps balance within 16.8 ps, but at about 1,025 ps. The trunk to the
north slice takes about 675 ps, and the slice adds its 350 ps, so every
other tap is delayed to match with 495 BUFx2 delay buffers. A fresh session
on the database found 1,188 setup misses and 430 hold misses, nearly all on paths from the
west and east ports into the slices and from the release port into the
strip, the worst -110 ps (probe_in_valid[7] into slice 7). The port's input
delay counts from the mean arrival at the top's registers, with the late
derate on about 1.1 ns of clock, while the slice captures on its early
clock, so 5% OCV on each side takes about 100 ps from every port path.

Two faults of the balancing script showed in this trial. Its first step
of 15 ps was below the 17.3 ps that a BUFx2 gave, so the first round
overshot, and each round then raised the target of every tap. Before
balancing, the latest tap was slice 7 at 904 ps (the strip's registers
at 114 ps). And the delay buffers took the whole count dictionary into
their names, spaces included. Commit 58dd6cf fixes the target at the
latest tap before balancing, starts from a step of 22 ps and names each
buffer by its own count. Run again on the same placed database, the taps
balanced within 13.8 ps at about 900 ps, with 369 delay buffers and 1,157
hold buffers, and a fresh session found the figures in the following
table.

==============================  ==================  ==================
Figure                          first trial         after 58dd6cf
==============================  ==================  ==================
Tap latency, slow corner        about 1,025 ps      about 900 ps
Delay buffers                   495                 369
Setup misses, worst             1,188, -109.5 ps    598, -75.5 ps
Hold misses                     430                 0
==============================  ==================  ==================

The clock plan must still be reworked before the top can close its ports: a
trunk with less insertion (a spine driven from the middle of the column,
or an H-tree over the column on M7) and fewer delay buffers, or a slice
with less insertion. The tree of this trial was kept so that the top could
be routed and judged in full; its timing is not a result.

Balancing to the slice's mean arrival
-------------------------------------

Flat timing of that tree (scripts/flat_sta, the top's parasitics estimated
from placement and the slice's extracted, session folder kept under
build/checks) put the top's registers 86 ps after the slices' at the slow
corner (mean 892.3 ps against 806.7 ps) and the skew across the hierarchy
at 154.3 ps (SS) and 140.4 ps (FF), against the limit of 100 ps. The
balancing had counted each slice with the latest sink of its view (349.5
ps), while the slice's registers arrive on average 256.3 ps after its clock
pin. The slice views now carry that mean (commit 26ba91a) and the top
balances to it. Run again, the taps balanced at about 806 ps with 323 delay
buffers, and the setup misses before repair fell to 12. Hold repair then
stopped the stage:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8433 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

with -36.5 ps left at u_slice_7/drain_ready and -21.1 ns of hold TNS. With
the top's registers 86 ps late, port paths into the slices missed setup;
balanced, they miss hold, since a port's minimum input delay of zero counts
from the top's registers with the early derate on the data side and the late
derate on the slice's capture clock. At about 800 ps of insertion the 5% OCV
on each side leaves the port paths no window. The top's insertion has to
come down (finding L4).

Global route trial
------------------

The tree of the second trial (taps at about 900 ps) was routed globally in
a scratch session with the flow's layer settings and five congestion
iterations. The result was the following.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              768809        152692           19.86%             2 /  0 / 4775
   M3             1011304        387060           38.27%             0 /  3 / 76549
   M4              742784        129342           17.41%             4 /  0 /  9
   M5              743523        205161           27.59%             0 /  3 / 5746
   M6              470624         20216            4.30%             3 /  0 /  9
   M7              435344        100300           23.04%             0 /  2 / 56
   Total          4172388        994771           23.84%             9 /  8 / 87144

Of the 14,779 overflowing cells of the report, 14,425 lie over the slices,
at a capacity of zero. The slice's abstract blocks M1 to M6 over its whole
area, so only M7 is left there, and only vertically, between the top's M7
strap pairs. The worst nets were the top's scan inputs of slice 7, each a
BUFx16f in the strip driving 1.2 mm of wire straight north (about 290
overflowing cells each), and the slices' core resets. The flow's own global
route stage ran its congestion loop three times over for 40 minutes and was
stopped. Long north-south nets need repeaters in the channels, where the
router can also move them sideways, and the slice's abstract may leave M6
open between its supply straps.
