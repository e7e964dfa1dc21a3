.. ============================================================================
.. place-8d570ae.rst  First full-size placement of the slice
.. ============================================================================

=====================================
Run place-8d570ae: First Slice Placement
=====================================

The slice at full size (ENTRIES = 32) was taken from synthesis through
detailed placement by ``make slice-place`` on a clean checkout of commit
8d570ae. The floorplan is the planned one, with five macros in the north row,
four in the south row, a 9.5 um pin channel west of each macro and the store
and drain pins within the logic band.

The run gave the figures of the following table, at the slow corner with
ideal clocks, scan flops in place, 5% derates and the SRAM derated by 10%.

=======================  ==================
Figure                   Value
=======================  ==================
Synthesized cells        26,100
Placed cells             27,949
Flops                    7,208
SLVT share (placed)      11.4%
Core                     89.37 x 160.11 um
Utilization              51.9%
Worst slack              -84.7 ps
Total negative slack     -221.7 ns
Scan chains              24, 7,208 flops
=======================  ==================

The report lines were the following.

.. code-block:: text

   detailed place report_worst_slack
   worst slack max -84.70
   detailed place report_tns
   tns max -221683.38

The worst paths ran from the store ingress tag register through the region
match, the tail and allocation decision and the fan-out of the allocate
enable to every entry's state and predecessor flops. The core came out 160 um
tall, not the planned 137 um, because cell area (4,791 um2 placed) exceeds the
plan's estimate of 4,000 to 4,500 um2.

The fix that followed keeps the late allocate decision off most entry flops.
The picked free entry takes the values of a new entry in every cycle, which
count only once its valid flop is set, so the decision reaches the valid flop
alone. A merge never meets the picked entry, so the pick flop tells merge and
allocation apart. The next run, place-5756b27, measures it.
