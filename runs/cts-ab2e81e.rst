.. ============================================================================
.. cts-ab2e81e.rst  First slice clock tree at 30 entries
.. ============================================================================

=====================================
Run cts-ab2e81e: Slice Clock Tree
=====================================

The ORFS stage ``cts`` ran with six threads on the 30-entry placed database
of run place-ab2e81e, with the committed hooks of the slice flow. The macro
clock pins were taken off the tree before it was built and given a buffer
each on the register tree after it, and hold repair ran with the HB delay
cells freed and a margin of 15 ps. The run was stopped there, so it is a
trial of the tree and not a stage that the flow keeps.

The tool's own lines were the following.

.. code-block:: text

   Macro clock pins off the tree: 18
   Macro clock buffers on the register tree: 9
   [INFO RSZ-0046] Found 5726 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4233 hold buffers.
   cts final report_worst_slack
   worst slack max -270.52

The figures after the tree are compared with those of the placement in the
following table, at the slow corner.

=============================  ==================  ==================
Figure                         place-ab2e81e       cts-ab2e81e
=============================  ==================  ==================
Standard cells without taps    25,944              33,037
Hold buffers inserted          0                   4,233
Worst slack, register paths    +54.5 ps (ideal)    +25.5 ps
Worst slack, all paths         +54.5 ps (ideal)    -270.5 ps
Worst hold slack               not judged          -29.9 ps
Clock insertion at the flops   0 (ideal)           about 320 ps
=============================  ==================  ==================

Register-to-register setup still holds after the tree. Every failing setup
path ends at an output port or starts at an input port. The flow's report
applies the port delays of the functional SDC against a propagated clock of
about 320 ps, so an output such as drain_addr[27] launches 320 ps late and
misses by 270.5 ps, and an input such as probe_in_addr[13] misses hold by
319.3 ps. Sign-off measures a partition's port budgets from the mean clock
arrival at the port registers. The flow must do the same after the tree,
with the port delays moved by the measured insertion delay, before its
repair is judged. About 115 ps of the insertion are four BUFx12 delay
buffers at the root, which the tree builder added to balance the register
tree against the macro buffers.

The 4,233 hold buffers are fewer than the 5,722 of the uncommitted 32-entry
trial, but they are still more than the R12 plan of about 3,900 for the
macro inputs alone, and they add 16% to the cell count. Global routing,
detailed routing, the views from the routed slice and every later stage
were not run.
