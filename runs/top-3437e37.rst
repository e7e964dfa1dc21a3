.. ======================================================================
.. top-3437e37.rst  Top ECO with hold on the rerouted wires
.. ======================================================================

==============================================================
Run top-3437e37: Hold Repaired After the Reroute
==============================================================

The top of run top-6eb1727 met setup in every mode and missed hold by
15.7 ps at FF at 168 endpoints. Its ECO stage had met hold at the repair's
estimate (+5.0 ps) and spent the slice data inputs' setup down to 0.1 ps;
the whole-design reroute then moved every wire, the clock nets too, and
took the release port and slice 0's inputs to -15.5 ps. Flat timing also
read 12 ps less setup at the slice's west inputs than the slice's timing
view (-1.7 ps at u_slice_3/store_data[183] against +10.3 ps).

This run is the ECO stage of commit 3437e37 on the routed database of run
top-6eb1727 (its place, clock tree, global and detailed route), with the
views of run slice-97de6ce, 12 threads, then the last step of commit
237d2f2, the final stages and sign-off. The stage changes were:

* The hold repair keeps the setup margin, and the top's setup margin is
  25 ps (ECO_SETUP_MARGIN), which covers the 12 ps of the view.
* After the reroute, the repair session extracts the database in a session
  of its own, gives each pin short of hold delay cells of its own and
  routes only the changed cells' nets again in the same session.
* A last step gives the capture clock driver of an endpoint still short of
  hold its SLVT cell (flow/eco_hold_clock.tcl of 237d2f2).

ECO stage
=========

The stage ran from 21:14 to 23:16 (2 h 2 min):

.. code-block:: text

   [INFO FLW-0971] before repair: setup -62.7 ps, hold -24.7 ps, 0 slew, 0 capacitance
   [INFO FLW-0976] 1321 flavor swaps leave a margin short, repair follows
   [INFO RSZ-0032] Inserted 1749 hold buffers.
   [INFO FLW-0979] 81 delay cells ahead of 80 pins short of hold, 0 still short
   [INFO FLW-0972] 2289 cells added, moved or resized
   [INFO FLW-0971] rerouted: setup -2.7 ps, hold -20.1 ps, 0 slew, 0 capacitance
   [INFO FLW-0979] 81 delay cells ahead of 81 pins short of hold, 0 still short
   [INFO FLW-0988] 160 cells added or moved for hold, 267 nets to route again
   [INFO FLW-0971] after repair: setup -2.7 ps, hold -0.1 ps, 0 slew, 0 capacitance
   [INFO FLW-0981] 319 flavor swaps on the rerouted wires

The whole-design reroute went from 5,408 violations after its first pass
to 0 in 47.7 min. The reroute took hold from the repair's estimate to
-20.1 ps again, as in run top-6eb1727, so the new pass was needed. Its
incremental route of 267 nets went from 30 violations to 0 in 43.7 min,
nearly the time of the whole design, since each of the router's passes
walks the whole die. The swaps on the rerouted wires brought setup from
-2.7 to +20.7 ps.

Two slice inputs read -0.12 and -0.07 ps after the incremental route,
u_slice_1/probe_in_tag[5] and u_slice_0/probe_in_tag[11]:

.. code-block:: text

   0.00  551.66 ^ input external delay
   0.60  552.27 ^ probe_in_tag[21] (in)
  34.25  586.52 ^ hold14506/Y (HB4xp67_ASAP7_75t_R)
  13.75  600.27 ^ input397/Y (BUFx3_ASAP7_75t_R)
   0.32  600.59 ^ u_slice_1/probe_in_tag[5] (wcb_slice)
  ...
  17.33  460.67 ^ clock_slice_tap_1/Y (BUFx12_ASAP7_75t_L)
 128.48  600.70   library hold time
         -0.12   slack (VIOLATED)

Both cells on the data path were RVT already. The pass had not taken
these pins: after the reroute they were above 0, and hold_short_pins gave
its 5 ps bound in seconds where the session counts ps, so it took only pins
below 0 (mended in 237d2f2). The last step of
237d2f2 then swapped the slice clock taps of slices 1, 0, 3 and 2 to SLVT,
which moves the capture edge of the slice forward:

.. code-block:: text

   [INFO FLW-0995] clock_slice_tap_1 to BUFx12_ASAP7_75t_SL for u_slice_1/probe_in_tag[5]: hold -0.12 to -0.07 ps, setup 20.7 ps
   [INFO FLW-0995] clock_slice_tap_0 to BUFx12_ASAP7_75t_SL for u_slice_0/probe_in_tag[11]: hold -0.07 to 0.10 ps, setup 19.7 ps
   [INFO FLW-0995] clock_slice_tap_3 to BUFx12_ASAP7_75t_SL for u_slice_3/probe_in_addr[12]: hold 0.10 to 0.19 ps, setup 16.6 ps
   [INFO FLW-0995] clock_slice_tap_2 to BUFx12_ASAP7_75t_SL for u_slice_2/probe_in_addr[26]: hold 0.19 to 1.18 ps, setup 16.6 ps
   [INFO FLW-0971] after clock swaps: setup 16.6 ps, hold 1.2 ps, 0 slew, 0 capacitance

A rebuild at 237d2f2 runs the pass with the mended bound, so its last step
may find nothing to do; that rebuild has not been run.

Sign-off
========

``signoff run signoff/wcb_top.toml --record``: SIGNOFF PASS, 28 passed, in
38 min. The own checks ran on the final netlists of both levels with their
SPEF.

=========================  ==================  ==================
Figure                     top-6eb1727         top-3437e37
=========================  ==================  ==================
Setup, SS, every mode      +9.7 ps             +16.7 ps
Hold, FF                   -15.7 ps (168)      +1.07 ps
Setup, shift (scan_en)     +2.32 ns            +2.30 ns
Flat setup, SS             -1.7 ps             +1.5 ps
Flat hold, FF              -11.7 ps            +4.7 ps
Skew within a slice, SS    82.1 ps             60.4 ps
Skew across, SS            65.7 ps             65.8 ps
Port register skew         18.2 ps             18.3 ps
Clock pin slew, TT         36.8 ps             35.4 ps
Power, virus window        331.3 mW            329.3 mW
IR drop VDD / VSS          1.55% / 1.36%       1.55% / 1.36%
Cells (hold buffers)       29,677 (6,243)      26,566 (3,132)
SLVT share                 14.2%               12.1%
DRC violations             0                   0
=========================  ==================  ==================

The setup-keeping hold repair needed half the hold buffers of run
top-6eb1727. The worst hold endpoint is u_slice_1/probe_in_tag[5], 4.9 ps
inside the project's 6 ps margin. Flat setup at the west inputs read 19 ps
less than through the views (+1.5 ps flat at u_slice_2/store_data[131],
+20.4 ps through the view), against 12 ps in run top-6eb1727; the 25 ps
setup margin covered it. Both levels read 2.38% VDD and 2.04% VSS at 1.25
times the virus power (runs/ir-top-3437e37.rst). The hand-off SDC of both
levels and every mode was written from the final databases of runs
slice-97de6ce and top-3437e37 and loads alone in a plain sta session
(slice 4,316, 4,314 and 4,316 commands; top 34,866, 34,461 and 34,866).
Not run: a rebuild of the top from placement with these scripts, and the
rest of the hand-off (make handoff).
