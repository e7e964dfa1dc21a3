.. ============================================================================
.. murphi-0e82362.rst  Model check of the slice ordering rules
.. ============================================================================

=====================================
Run murphi-0e82362: Protocol Models
=====================================

``make model`` ran both Murphi models with Rumur 2025.02.02 on four threads,
before the RTL of the region table, the drain engine, the probe path and the
release queue was written. The results are given in the following table.

==========================  ==========================  ===========  ========  ============================
Model                       Size                        States       Time      Result
==========================  ==========================  ===========  ========  ============================
wcb_messages.m              3 entries, 4 stores         8,490,248    69 s      no error, 10 covers hit
wcb_pipeline.m              3 entries, 3 stores         1,752,291    53 s      no error, 18 covers hit
wcb_pipeline.m              2 entries, 4 stores         1,961,483    49 s      no error, 18 covers hit
==========================  ==========================  ===========  ========  ============================

All 14 planted faults were found, each within 2.0 million states. Planted
fault p8, the first reading of the line flags (set with the SRAM write in
cycle 2), loses the bytes of a store when a partial store to the same line
merges in the next cycle. The rule was changed so that the line flags are
set with the table at the end of cycle 1 (design review, finding L1).

Runs of five stores (34.5 million states, 287 s) and of the pipeline model at
three entries and four stores (14.2 million states, 391 s) also found no
error, but they are not part of ``make model`` because they come near or go
past the five-minute limit.
