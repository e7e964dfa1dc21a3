.. ============================================================================
.. grt-ab2e81e.rst  Slice global route for the bus and channel review
.. ============================================================================

=====================================
Run grt-ab2e81e: Slice Global Route
=====================================

The 30-entry slice of run cts-ab2e81e, with its clock tree, its 4,233 hold
buffers and the real grid (M1 and M2 rails, M5 and M6 straps), was routed
globally in a scratch OpenROAD session with eight threads. The settings
were the flow's: signals on M2 to M5, clocks on M4 and M5, and the
platform's layer adjustment of 0.25. No timing repair ran after the route.
This is the early run for review findings R9 (the buses across the band)
and R13 (the macro pin channels).

The tool's final congestion report was the following.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              276487        104191           37.68%             0 /  0 /  0
   M3              408462        214343           52.48%             0 /  0 /  0
   M4              311820        116842           37.47%             0 /  0 /  0
   M5              304710         82187           26.97%             0 /  0 /  0
   Total          1301479        517563           39.77%             0 /  0 /  0

There is no overflow on any layer. The use at the cuts was counted from the
route guides that ``write_guides`` gave. A net counts at a vertical cut of
the logic band (y from 34.15 to 122.98 um, 1,850 M4 tracks at the 0.048 um
pitch, before straps) when one of its M4 guides crosses it. A net counts in
a macro channel (the 9 um west of the macro) when one of its M3 or M5
guides crosses the macro's mid-height there. The results are given in the
following tables.

=============================  ==========  ==================
Cut across the band            M4 nets     M2 and M4 nets
=============================  ==========  ==================
x = 8 um                       454 (25%)   925
x = 27 um, the busiest         946 (51%)   1,684
x = 48 um                      772 (42%)   1,513
x = 72 um                      661 (36%)   1,202
=============================  ==========  ==================

========  =====================  ==============  ==============
Macro     Channel x (um)         M3 nets         M5 nets
========  =====================  ==============  ==============
bank 0    1.0 to 10.0            28 (11%)        14 (7%)
bank 1    18.9 to 27.9           52 (21%)        10 (5%)
bank 2    54.7 to 63.7           65 (26%)        19 (10%)
bank 3    72.5 to 81.5           41 (16%)        7 (4%)
bank 4    1.0 to 10.0            31 (12%)        26 (14%)
bank 5    18.9 to 27.9           63 (25%)        8 (4%)
bank 6    54.7 to 63.7           55 (22%)        48 (26%)
bank 7    72.5 to 81.5           26 (10%)        9 (5%)
bank 8    36.8 to 45.8           111 (44%)       14 (7%)
========  =====================  ==============  ==============

The busiest cut lies at x = 27 um, at the east edge of the first macro
column, where the store data and enables for the east banks pass the read
data of the west banks. Its 946 M4 nets take 51% of the raw M4 tracks, and
with the straps' via stacks removed (about a third of the tracks, R9) about
77%, close to the 75% that the two-row floorplan was planned for. The mask
macro's channel (bank 8, north row, middle) is the busiest, at 44% of the
raw M3 tracks. The congestion map was not drawn, and detailed routing was
not run, so the figures rest on the router's guides only.
