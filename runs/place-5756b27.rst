.. ============================================================================
.. place-5756b27.rst  Slice placement after the match path rework
.. ============================================================================

=======================================
Run place-5756b27: Slice Placement
=======================================

``make slice-place`` ran on a clean checkout of commit 5756b27 with the same
floorplan as run place-8d570ae. The RTL change between the two keeps the late
allocate decision of the store match off most entry flops. The figures of
both runs are compared in the following table, at the slow corner with ideal
clocks after detailed placement.

=======================  ==================  ==================
Figure                   place-8d570ae       place-5756b27
=======================  ==================  ==================
Synthesized cells        26,100              26,599
Placed cells             27,949              28,086
Flops                    7,208               7,240
SLVT share (placed)      11.4%               10.3%
Core                     89.37 x 160.11 um   89.37 x 161.46 um
Utilization              51.9%               51.5%
Worst slack              -84.7 ps            +50.1 ps
Total negative slack     -221.7 ns           0
=======================  ==================  ==================

The report lines were the following.

.. code-block:: text

   detailed place report_tns
   tns max 0.00
   detailed place report_worst_slack
   worst slack max 50.12

The floorplan and scan check passed on this database, with 24 chains holding
all 7,240 flops. The placed count is 8% above the planned 26,000. A trial at
ENTRIES = 26 placed 24,436 cells, so about 29 entries would come nearest the
plan, but the full_table run fails at 28 entries and ENTRIES stays 32 until
its cause is known. Clock tree, hold repair and routing were not run.
