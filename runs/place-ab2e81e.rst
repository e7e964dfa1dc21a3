.. ============================================================================
.. place-ab2e81e.rst  Entry count set from placed cell counts
.. ============================================================================

=====================================
Run place-ab2e81e: Entry Count
=====================================

``make slice-place`` ran twice on the RTL of commit ab2e81e, once with
ENTRIES = 29 and once with ENTRIES = 30, each from an empty work folder and
with the floorplan script sizing the core from the synthesized area. The
count of ENTRIES = 30 is the one that the commit keeps. Placed cells are
standard cells after detailed placement with repair, without the tap cells,
and equal the count that ``signoff run --early`` gives for the placed
database. The figures are at the slow corner with ideal clocks.

=======================  ==================  ==================
Figure                   ENTRIES = 29        ENTRIES = 30
=======================  ==================  ==================
Synthesized cells        24,326              24,912
Placed cells             25,413              25,944
Tap cells                3,463               3,487
Flops                    6,973               7,079
SLVT share (placed)      10.1%               10.2%
Core                     89.37 x 154.17 um   89.37 x 156.06 um
Utilization              51.3%               51.3%
Worst slack              +70.8 ps            +54.5 ps
Total negative slack     0                   0
=======================  ==================  ==================

The placed count of 30 entries lies 56 cells below the planned 26,000, and
that of 29 entries 587 below, so ENTRIES is 30. The earlier count of 28,086
at 32 entries (run place-5756b27) came from the RTL before the drain engine
held its entries one-hot, so it is not on the same line.

Run place-5756b27 left ENTRIES at 32 because the full_table run failed at
28 entries. The cause was the testbench. Its part that leaves regions one
byte short stored 27 of them, a count that assumed 32 entries and that
reaches the fill threshold (ENTRIES - 4 valid entries) of a smaller table,
so the drain rightly started. The testbench now derives the table size from
the stores that a stalled table accepts and from OCC, and all twelve runs
pass at 20, 28, 29 and 32 entries.

The floorplan and scan check passed on the 29-entry database (24 chains,
6,973 flops, utilization 51.3%), and ``signoff run --early`` passed on it.
At 30 entries, ``.ci/run`` on a clean checkout of ab2e81e (run ci-ab2e81e,
32 minutes 46 seconds) placed the same 25,944 cells, and the early sign-off
of both levels, the floorplan and scan check with its failing cases and the
own scripts' self-tests passed. Clock tree and routing are not part of this
record.
