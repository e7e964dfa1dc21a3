.. ======================================================================
.. slice-97de6ce.rst  Slice clock skew brought inside the limit
.. ======================================================================

==============================================================
Run slice-97de6ce: Faster Tree Buffers Above the Late Branch
==============================================================

The flat top of run top-6eb1727 read 82.1 ps of clock skew within every
slice at SS, against the specification's 80 ps, from
u_merge_path.u_mbist.mismatch_stage[0] to u_region_table.g_entry[8].tail.
The late arrivals of the slice's registers at SS, on the final database of
run slice-6eb1727 with its SPEF, showed one late branch:

.. code-block:: text

   275.6 u_merge_path.u_mbist.mismatch_stage[0]  clkbuf_4_0_0_clk_core_regs (BUFx8, inner net)
   279.2 u_store_ingress.store_ready             clkbuf_4_2_0_clk_core_regs (BUFx8 SLVT)
   282.4 u_egress_queue.g_slot[0].data[171]      clkbuf_leaf_39 (first leaf register)
   ...
   345.0 u_probe_path.g_slot[0].mask[1]          clkbuf_leaf_10
   350.3 u_probe_path.g_slot[2].mask[2]          clkbuf_leaf_9
   363.2 u_region_table.g_entry[8].tail          clkbuf_leaf_8

The three late leaves hang on clkbuf_4_11_0_clk_core_regs, a BUFx8 that
drove 16 leaf buffers over 55.2 fF with 98.2 ps of slew at SS (55.5 ps of
delay), against 41 ps at its sibling with 12 loads. Its leaves took 64 ps
on that slew.

flow/eco_clock_skew.tcl (commit 8a0f44c) takes the latest register in each
round and gives the nearest tree buffer above it that is not yet SLVT the
SLVT cell of its size, whose footprint is the same, so no wire moves. A
swap stays only when the skew falls and setup and hold keep their margins.
It ran as the last step of the ECO stage on the routed database of run
slice-6eb1727, then the final stages, views and sign-off ran again (8
threads, stages called one by one).

.. code-block:: text

   [INFO FLW-0971] before skew repair: setup 13.7 ps, hold 10.0 ps, 0 slew, 0 capacitance
   [INFO FLW-0991] clkbuf_leaf_8_clk_core_regs to BUFx12_ASAP7_75t_SL: skew 87.6 to 76.5 ps
   [INFO FLW-0991] clkbuf_4_11_0_clk_core_regs to BUFx8_ASAP7_75t_SL: skew 76.5 to 64.1 ps
   [INFO FLW-0971] after skew repair: setup 13.7 ps, hold 10.0 ps, 0 slew, 0 capacitance

The skew target, ECO_CLOCK_SKEW_TARGET, is 72 ps of late arrival; the
own check reads the mean of early and late arrival, 6% lower.

LVS after an extraction in the writing session
==============================================

The first try extracted the database in the session that then wrote it.
Sign-off failed LVS:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 43.317 um, ...

The final DEF had shrunk from 46.4 to 24.6 MB. Extraction leaves the wires
in a form that write_def takes without their shortest stubs, here 3 nm M2
segments such as ``NEW M2 ( 56997 43317 0 ) ( 57000 * )``, which the
database kept. Commit 97de6ce extracts a database that is to be written in
a session of its own (flow/eco_extract.tcl); the step was run again from
the same routed database, the DEF holds the stubs again (46.4 MB), the
swaps were the same and the views came out identical but for the GDS.

Sign-off
========

``signoff run signoff/wcb_slice.toml --record``: SIGNOFF PASS, 27 passed.

=========================  ==================  ==================
Figure                     slice-6eb1727       slice-97de6ce
=========================  ==================  ==================
Setup, SS                  +14.0 ps            +15.5 ps
Hold, FF                   +10.3 ps            +10.3 ps
Clock skew, sign-off       82.1 ps             60.4 ps
Port register skew         36.8 ps             32.7 ps
Clock pin slew, TT         59.66 ps            59.66 ps
IR drop VDD / VSS          0.35% / 0.27%       0.35% / 0.27%
Power, virus window        38.53 mW            38.53 mW
Router violations          0                   0
=========================  ==================  ==================

The two swapped buffers raise the SLVT count of the slice by two cells.
Flat timing and skew with the top are read in run top-3437e37.
