.. ======================================================================
.. slice-6ff9538.rst  Slice IR hot spot at a channel rail stub
.. ======================================================================

===============================================
Run slice-6ff9538: Tree Buffer at a Rail Stub
===============================================

The slice was built again from synthesis at commit 6ff9538, which gives
the floorplan the frozen core height, in the clone of run slice-45a453e
with build/ emptied and 8 threads. The outline is the frozen one (die
90.450 by 157.140 um, planned utilization 53.3%). The global route had no
overflow and its repair ended at setup +35.3 ps at the estimate, detailed
routing reached 0 violations, and the ECO stage met every margin with ten
threshold-voltage swaps (setup 5.8 to 11.9 ps, hold 11.4 ps, no new wire).

Sign-off
========

``signoff run signoff/wcb_slice.toml --record`` took 11 min. Every check
passed but one:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 657 s
           fail drop/VSS: 0.53329 % (at most 0.5), 3.73 mV at clkbuf_3_2__f_u_merge_path.g_data_stage[7].stage_clk (37.908, 122.58)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL wcb_slice (not signed off): 26 passed; failed: ir; ...

Cause
=====

The buffer, a BUFx12 of the clock tree behind data stage 7's clock gate,
stood at the west end of a row in the channel west of bank 8, the row
just under the north macros. The rows in a channel between two macros are
7.3 um long, and their rails are fed only by the two strap pairs inside the
channel: the row began at x = 37.368 um, 0.3 um east of the VSS strap at
36.93 um, which therefore had no via to it, so the buffer's end of the rail
was fed from the strap at 39.63 um alone, about 1.8 um of 18 nm rail away.
On this database 102 tree buffers stood in rows shorter than the core, 48
of them in the channel rows; the earlier layouts had no tree buffer at a
stub's end by chance.

Fix
===

Commit 25c5560 moves each tree buffer that the clock tree leaves in a
channel row to the nearest free place centred on a VDD and VSS strap pair,
as the macro clock buffers already are, and holds it firm through
legalization. On the clock tree of this run it moves 48 buffers.

==========================  ==============================  ==============================
Figure                      this run (6ff9538)              run slice-25c5560
==========================  ==============================  ==============================
IR drop, VDD                0.43%, 3.01 mV                  0.32%, 2.25 mV
IR drop, VSS                0.533%, 3.73 mV                 0.33%, 2.29 mV
Setup, SS                   +11.9 ps                        +18.0 ps
Hold, FF                    +11.4 ps                        +10.7 ps
Power (virus window)        38.29 mW                        38.26 mW
==========================  ==============================  ==============================

The hand-off SDC generator (scripts/handoff_sdc.tcl) ran on this run's
final database and SPEF, and each of the three slice SDCs loaded alone in
a plain OpenSTA session on the slice's netlist with only the kit's
Liberty (scripts/handoff_sdc_check): 4,316, 4,314 and 4,316 commands, and
1,426 input delays in func, each against a reference register.

Run slice-25c5560
=================

The slice was taken on from its placement at commit 25c5560 in the same
clone (the synthesis, floorplan and placement of this run, whose inputs
the commit does not change). The clock tree's hook moved 48 tree buffers
onto strap pairs, the global route had no overflow (setup +35.2 ps at the
estimate), detailed routing reached 0 violations, and the ECO stage met
every margin with 27 threshold-voltage swaps (setup 4.5 to 18.0 ps, hold
0.8 to 10.7 ps, no new wire). ``signoff run signoff/wcb_slice.toml
--record`` took 9 min 48 s:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 581 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS wcb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its other figures: clock skew 65.5 ps, clock pin slew 42.3 ps, port
register skew 39.7 ps, worst slew 0.2962 ns, 33,745 placed cells,
utilization 57.8%, macro power 14.58 mW of 38.26 mW. The record check is
not applicable in a run that writes runs/signoff.csv; the file holds this
run's figures.
