.. ============================================================================
.. ir-b19489f.rst  Early static IR drop of the floorplanned top
.. ============================================================================

=====================================
Run ir-b19489f: Early Top IR Drop
=====================================

``make top-ir`` ran on a checkout of commit b19489f, after the top was
synthesized on the early slice views and floorplanned with its grid. It
answers review finding R10, which feared that the top's share of 1.9% would
not hold at the plan's power density.

Each of the eight slices drew the planned virus power of 35 mW, 280 mW in
all, and nothing else was loaded. The solver ties each slice's supply
terminal to one node on each of its M6 straps at the slice's centre, so the
whole current of a slice enters there. The feed points are the bumps of the
generated bump map, a 1.6 um square at each bump's strap crossings, and M8
and M9 carry the extraction rules' resistance of 8.4 and 8.9 mOhm a square.

The solver reported the following lines.

.. code-block:: text

   Net              : VDD
   Total power      : 2.80e-01 W
   Worstcase IR drop: 6.30e-03 V
   Percentage drop  : 0.90 %
   Net              : VSS
   Worstcase IR drop: 6.33e-03 V
   Percentage drop  : 0.90 %

The drop is 0.90% per rail against the top's share of 1.9%, so R10 does not
occur at this grid. The map peaks on the column's centre line, where the
slices' currents are injected. That concentration is an artefact of the
model, and the drop inside the slices (their share is 0.5%) is not part of
this run. The sign-off drop, from the virus activity on the routed database,
is still open.
