.. ============================================================================
.. route-3d45411.rst  Slice with strap-row clock buffers and repair margins
.. ============================================================================

=====================================
Run route-3d45411: Slice to Sign-off
=====================================

The slice ran again from its placed database of run route-33251ab, with
eight threads, through the clock tree, global and detailed routing and
fill. Three changes of the flow were in it:

- Each macro clock buffer takes the nearest free row under a VDD and VSS
  strap pair that spans that row, and is held firm through legalization
  (commit c42b737). Bank 8's buffer of run route-33251ab had been moved
  1.5 um off its pair, which left 0.542% of VSS drop.
- Repair after the tree and after global route aims 35 ps above zero
  setup slack, the gap between the global route's estimate (+3.3 ps) and
  sign-off (-31.7 ps) in run route-33251ab. Slew and load repair after
  global route aims 20% inside the limits.
- The macro's Liberty copy for power has no leakage (commit 3d45411).

The first try of the tree stage stopped in legalization, since two buffers
stood on rows that the strap query found but that were cut at the macro
halos, over edge tap cells:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (2).
    u_merge_path_u_bank_3_clock_buffer
    u_merge_path_u_bank_7_clock_buffer
   [ERROR DPL-0033] detailed placement checks failed.

The query now takes only rows that exist at the strap and cells that do not
overlap a fixed cell, and the stage ran again. All nine buffers stood on a
strap pair, bank 8's at (42.39, 156.06) um.

The run's figures against those of run route-33251ab follow.

===================================  ==================  ==================
Figure                               route-33251ab       route-3d45411
===================================  ==================  ==================
Hold buffers after the tree          4,748               5,764
Hold buffers after global route      (not recorded)      285
Setup slack at global route          +3.3 ps             +35.5 ps
Global-route overflow                0                   0
Detailed route, to 0 violations      77 min              72 min
Cells, sign-off                      33,416              33,375
Setup slack, sign-off (SS)           -31.7 ps            +11.1 ps
Hold slack, sign-off (FF)            +10.5 ps            +10.5 ps
Static IR drop, VDD                  0.498%              0.261%
Static IR drop, VSS                  0.542%              0.241%
Slew misses at SS                    13 (0.367 ns)       8 (0.342 ns)
Power, virus run                     38.0 mW             36.7 mW
Macro power                          15.6 mW             14.4 mW
Utilization                          57.5%               57.5%
===================================  ==================  ==================

Detailed routing counted these violations after each pass:

.. code-block:: text

   18162  4884  4090  331  52  18  11  11  0

Setup repair after global route needed only 74 resized cells to reach
+35.5 ps, so the earlier miss came from a target of zero rather than from
a path that could not be repaired. Sign-off read +11.1 ps at the slow
corner (from the table's fill-high flag to an entry's draining flag), 24
ps below the estimate.

The worst VDD drop is now at a clock buffer of the merge path's data stage
and the worst VSS drop at an ingress register, both in the band; the macro
clock buffers are no longer the hot spots.

Sign-off
--------

``signoff run signoff/wcb_slice.toml`` (first run) passed 25 checks and
failed ir and slack only on their pending rows, which no longer applied
and were removed. Electrical stays open: 8 pins at SS and 6 at FF and TT
exceed the 0.32 ns slew limit, worst 0.342 ns at the data pins of tag bit
23 of the region table's entries. The store tag is written into every
entry, and repair after global route left this net just inside its
target. There is no post-route repair yet.

Macro power is 14.41 mW against the 12.6 mW of R8. The Liberty copy now
gives no leakage and no internal power, so 1.4 mW a macro stands alone,
and the remaining 1.81 mW is the switching power of the nets that the
macros drive (their read data), which the power analysis books to the
driving instance.

The own checks on this run's final netlist and database passed: scan shift
through 24 chains of 7,079 flops (longest 295), the four-state reset
simulation (control outputs known for 448 cycles after reset), SLVT share
8.7% of 33,375 cells, and pin sides (680 west, 680 east, 73 south).
