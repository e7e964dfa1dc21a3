.. ============================================================================
.. route-33251ab.rst  Slice on the 2.7 um strap grid
.. ============================================================================

=====================================
Run route-33251ab: Slice, New Grid
=====================================

``make slice-final`` ran again from the floorplan's power grid on, with the
grid of commit 33251ab (M5 straps 2.7 um apart from half a pitch inside
the core, macro clock buffers between a strap pair) and the ECO stage
before fill. Synthesis and the macro placement were those of run
route-29a79ce. The first try of the clock tree stage stopped in the new
strap query of flow/wcb_slice/post_cts.tcl, which read the layer of a via
box (``invalid command name "NULL"``). The query now skips vias, and the
stage ran from the placed database again.

The figures up to global route are compared with those of the first grid
in the following table.

==============================  ==================  ==================
Figure                          route-29a79ce       route-33251ab
==============================  ==================  ==================
Placed setup slack (ideal)      +54.5 ps            +54.1 ps
Hold buffers after the tree     4,233               4,748
Cells after global route        33,240              33,416
Global-route overflow           0                   0
M3 use (adjusted capacity)      52.5%               56.1%
M5 use (adjusted capacity)      27.0%               30.5%
M5 capacity                     304,710             277,565
Setup slack at global route     +0.4 ps             +3.3 ps
==============================  ==================  ==================

The straps took 9% of the M5 capacity and 7% of M3, and global routing
stayed without overflow. Detailed routing converged more slowly than on
the first grid. Its violation count after each pass was the following.

.. code-block:: text

   17956  5084  4226  284  72  42  42

The last 42 lie beside the strap via stacks near x = 23.5 um (shorts,
metal spacing and cut spacing on M2, M3 and M5), and the router's stubborn
passes took 15 minutes each. The run had not ended when this record was
written, so the ECO stage, the final report and sign-off on this grid were
not reached. The grid's drop was judged only by the trial in run
route-29a79ce.
