.. ============================================================================
.. top-c10d64d.rst  Second routed top and its sign-off
.. ============================================================================

=====================================
Run top-c10d64d: Routed Top
=====================================

The top of commit c10d64d ran from synthesis to GDS with six threads, on the
views of the slice of run route-3d45411 (abstract obstructions over the
whole outline, M6 open). Against run top-17311c5 it has:

- the core reset and BIST synchronizers in the mid-column region, which was
  widened to 32.4 um after one register could not be legalized in 21.6 um;
- each slice input's port buffer swapped for a delay cell where hold repair
  left it short (101 swapped at the tree stage, none left short);
- clock nets on M6 and M7, and delay buffers whose nets have names of their
  own;
- slew and load repair after global route aiming 20% inside the limits.

A trial of the tree stage that placed delay cells before hold repair,
rather than after it, left 849 endpoints short and was not kept. Hold
repair itself then inserted no buffer.

===============================  ==================  ==================
Figure                           top-17311c5         top-c10d64d
===============================  ==================  ==================
Tree stage, minutes              5.8                 4.6
Taps balanced within             15.9 ps             16.5 ps
Delay buffers                    213                 206
Global route, minutes            13.3                11.9
Global-route overflow            0                   0
Detailed route, minutes          46.4                46.1
Router violations at the end     0                   0
===============================  ==================  ==================

Detailed routing counted these violations after each pass:

.. code-block:: text

   2304  180  59  1  1  0

Sign-off
--------

``signoff run signoff/wcb_top.toml`` now read the netlist. Placement,
grid, routing, drc and lvs, corners, parasitics, macros, equivalence with
synthesis and with the RTL, gate-level simulation (24 items), power,
bench, coverage, mutants, sdc, constrained and exceptions passed, most of
them for the first time at the top. The open items follow.

===============================  ==========================================
Check                            Figure, run top-c10d64d
===============================  ==========================================
slack, setup SS                  -216 ps, 135 endpoints: core reset
                                 synchronizer to the slice ports
slack, hold FF                   -79 ps, 1,336 endpoints: release port
                                 registers and port inputs into the slices
slack, hold in shift, FF         -43 ps, 1,281 endpoints: port inputs into
                                 the slices, whose delay cells were chosen
                                 against the func constraints only
clocks, port register skew       95.7 ps at FF (limit 46.9)
clocks, clock pin slew, TT       334.7 ps at the fabric clock's registers
                                 (limit 60)
electrical, slew                 175 pins over 0.32 ns at SS, worst
                                 0.517 ns at an output port buffer
ir, VSS                          3.51% (limit 1.9), in the channels
ir, VDD                          1.11%
structure                        the top's four scan chains are not
                                 inserted (scan_out[192] to [195] are
                                 constant), and 35 AHB inputs are unread
crossings                        433 crossings unlisted
===============================  ==========================================

The run's power on the workload was 313.6 mW (TT), each slice counted with
the 36.7 mW of its own run, against the plan's 290 mW. All levels together
hold 191,161 logic cells.

Own checks on the final netlists
--------------------------------

``make check-flat-timing`` and ``make check-clock-skew`` read both levels'
final netlists and extracted parasitics (18 minutes for two corners):

.. code-block:: text

   flat_timing SS: setup WNS -216.3 ps TNS -7107.4 ps, hold WNS -40.7 ps
   flat_timing FF: setup WNS 73.5 ps, hold WNS -81.1 ps TNS -42581.3 ps
     FF hold_boundary -55.4 ps store_data[464] -> u_slice_0/u_store_ingress.ingress_data[464]
   clock_skew SS slices insertion 833.5 .. 996.7 ps, mean 913.8 ps
   clock_skew SS top    insertion 877.1 .. 994.7 ps, mean 924.6 ps
   clock_skew FF across the hierarchy 181.3 ps

The means of the top's and the slices' registers agree within 11 ps at SS
and 4 ps at FF, and each slice keeps 73 ps (SS) and 49 ps (FF) of skew
inside. The skew across the hierarchy comes from the slice pins, which the
taps had balanced within 16.5 ps on estimated wires but which spread by 90
ps once routed (slice 3, at the hub, earliest). Balancing must be done
again on the global route's parasitics.

``make check-scan-top`` shifted the 192 slice chains through the top
(56,632 flops, longest 295) and failed on the top's own four chains, which
are not inserted: the top's 1,363 flops have no scan.

The reset synchronizer's setup path still crosses the column twice: the
flops stand mid-column, but the test-mode bypass gates that follow them
were placed in the strip, so the signal goes south 540 um and back north
to slice 7's port registers. The launch flop's clock also ran 117 ps later
than the capture flop's at global route. The gates must follow the flops
into the region.

The VSS drop above 1.9% lies on the M1 rails in channels 1 to 5 (339
nodes), worst at a clock buffer of tap 3. Both rails have their M6 straps
and the same count of vias in the channel; VDD reaches 1.11% at most.
The cause lies above M6 and has not been found.

Crossings: the configuration had no [[crossing]] entries for the top,
since no earlier netlist could be read. The drafts were written up with
reasons (synchronizers of the four-phase handshake, the held data that
they qualify, the reset pins, with a shift-mode entry for the reset
bypass, and scan data); a run with --only crossings on this layout then
passed all 14 items, and the pending row was removed.
