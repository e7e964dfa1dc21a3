.. ======================================================================
.. top-7541334.rst  Top routed with the spacing rule in its guides
.. ======================================================================

==============================================
Run top-7541334: Spacing Rule in the Guides
==============================================

The top of run top-e498fa3 was taken on from its clock-tree database at
commit 7541334, in the same clone, on the same slice views and with 12
threads. Between e498fa3 and 7541334 the top's flow changed only in the
global route's last hook (flow/wcb_top/post_global_route.tcl) and the ECO
stage (flow/eco.tcl and the scripts it calls), so the clock tree of run
top-e498fa3 stands for this commit. Detailed routing was stopped in its
21st pass on 8 markers that overlapping cells caused (below), so the run
has no ECO stage or sign-off.

Global route
============

The hook ran in the flow for the first time. The stage took 61 min, of
which the hook took 20.4 min (the second global route 15.8 min). Its
figures equal those of the copy in run top-e498fa3:

.. code-block:: text

   [INFO FLW-0944] 275 column nets with double spacing on M7
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_registers_6
   M7             2060440        250023           12.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 612782 um
   final |  2 |  886 |  1 |  0 |  0 |  -0.0% |   12.280 | ... | u_port_0/slice_mbist_start

The sizing after the second route took setup at its estimate from -138.9
to +12.3 ps (886 cells resized, 301 of them to another threshold voltage).
Loaded in a session of its own, with the routes written after the
incremental route at the hook's end, the estimate reads:

=====================================  ==========================================
Figure at the global route's estimate  Value
=====================================  ==========================================
Setup, worst                           -18.6 ps, u_port_0/slice_release_valid
Setup, other misses                    -15.2, -5.4, -2.1, -0.5 ps (release
                                       scope, u_mbist.fail_q[48],
                                       u_counters.retire_event[7])
Hold, worst                            -10.8 ps, u_release.id_q[1]
Hold, slice inputs                     -2.7 ps at u_slice_4/store_data[482],
                                       16 more within 3 ps
Slew                                   one pin, 346 ps at
                                       core_mbist_sync_local_buffer_0/A
=====================================  ==========================================

Slew. The reset and BIST mode chains gave each channel's sinks a buffer of
their own at the sinks' centroid (commit 12d78ed). Channel 0 has one BIST
mode sink, u_port_0/_098_ in the west port-buffer column, so its buffer
stood at (5.3, 38.1) um and the hop from the repeater at (45.4, 201.7) um
ran 204 um with 34.7 fF, as before the change:

.. code-block:: text

   core_mbist_sync_south_repeater_1/Y (BUFx12f_ASAP7_75t_L) (46, 202)
   core_mbist_sync_local_buffer_0/A input (BUFx6f_ASAP7_75t_L) (5, 38)
   Wire capacitance: 33.879

SLVT on the repeater gave 343.8 ps, since the wire sets the slew. Commit
5b7f3c6 puts each sink buffer at its hop's end, in the channel at the
repeaters' x, and leaves the local net to the resizer. A placement of that
commit from the floorplan of this run (3 threads) put every sink buffer
within 1.2 um of its repeater, with input slews of 82.8 to 103.4 ps at the
placement estimate and no slew miss. It has not been routed.

Detailed route
==============

Detailed routing ran from the global route's database with 12 threads.
With the rule in the guides it ran as the trial on the copy had, and its
second pass took longer than the first:

==========  ============  ===========
Pass        Time          Violations
==========  ============  ===========
0           56.2 min      5,039
1           99.2 min      733
2           13.9 min      331
3           8.5 min       19
4           9.0 min       10
5 to 21     64 min        8
==========  ============  ===========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5039.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       21    119      0    218      0     73      0      3      0     33      0    201
   eolKeepOut           0   1365      0    138      0    210      0      6      0      0      0      0

The last 8 violations were all on M1 and stayed from the sixth pass to the
21st, so the stage was stopped after 4 h 16 min; the router allows 64
passes, about 3.5 h more at 5 min a pass. Its report of the 20th pass:

.. code-block:: text

   violation type: Short
     srcs: net:column_mbist_fail\[6\] net:column_mbist_fail\[9\]
     bbox = (59.2200, 197.6670) - (59.2380, 197.6850) on Layer M1
   violation type: Metal Spacing
     srcs: net:net3290 inst:hold16176
     bbox = (1.2240, 929.6370) - (1.2280, 929.6550) on Layer M1
   ...

Cause. Every marker lies where two cells overlap. The global route's
database fails check_placement with 54 overlaps, for example:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (54).
    input3291 (BUFx3_ASAP7_75t_L) overlaps hold16176 (HB4xp67_ASAP7_75t_R)
    u_column/_165_ (INVx13_ASAP7_75t_SL) overlaps u_column/_162_ (INVx4_ASAP7_75t_R)

The hook's sizing after the second global route grows cells in place and,
unlike the flow's own repair before it, was not followed by a legal
placement. Commit 68083ec runs detailed_placement and check_placement
after the sizing. On this run's global-route database that step passes
check_placement, moves cells by 129 um in all and 1.9 um at most, and
leaves the estimate's setup and hold as they were (-18.6 and -10.8 ps).

ECO stage: partial reroute (failed try)
=======================================

A fresh session that removes only the wires of the touched nets is a
known way to route an ECO, and it would save the whole reroute (about two
hours on the top). On the routed and swapped database of run
top-42171ee (3 threads, beside the detailed route above), the repair
inserted 8 hold buffers and resized 66 cells (288 cells added, moved or
resized). The resizer and the incremental global route had already
removed the wires of the nets they changed (745 of 39,671 nets), so none
was left to remove, and detailed_route then kept the other wires: its
first pass stood at 10% with 0 violations after 25.5 min and at 20% with
51 after 62.1 min, with 15.7 GB, against 5.8 min to 20% for the whole
design with 12 threads. The router visits every region in its first pass
whatever is left to route, so at this size the partial reroute is no
faster than the whole one; it was stopped. The stage keeps its whole
reroute.

Trial of both fixes to the global route
=======================================

A placement of commit 5b7f3c6 from this run's floorplan, on 3 threads
(trial-5b7f3c6), was taken through the clock tree and the global route at
68083ec, so that its hook legalized after the sizing. Its placement
differs from one on the 12 threads that the configuration pins, so its
figures show the fixes, not those of a rebuild:

=====================================  ===================  ===================
Figure at the global route's estimate  top-7541334          trial-5b7f3c6
=====================================  ===================  ===================
check_placement                        54 overlaps          passes
Largest move of the legalization       (none)               1.8 um
Column nets with the spacing rule      275                  249
Sink buffer input slew                 346 ps at channel 0  88.0 to 115.9 ps
Slew and capacitance misses            1                    0
Setup, worst                           -18.6 ps             -64.3 ps
Hold, worst                            -10.8 ps             -5.1 ps
=====================================  ===================  ===================

The trial's worst setup is u_mbist.fail_q[42], a BIST result from the
mid-column stage, and its next is u_port_0/slice_release_valid (-29.8 ps);
both are wire-only legs into the strip, which the ECO stage's swaps
address. The trial was not routed.
