.. ======================================================================
.. rebuild-0ca4868.rst  Clean rebuild stopped in the top's ECO stage
.. ======================================================================

===============================================================
Run rebuild-0ca4868: Clean Rebuild Stops in the Top's ECO Stage
===============================================================

``make signoff`` on a clean checkout of commit 0ca4868 stopped in the top's
ECO stage with exit status 2, on two build machines, so the top got no
sign-off from make. The slice stages ran first. The stage's first report
and its last lines read:

.. code-block:: text

   u_counters.merge_event[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1719.25 1810.67  -91.42 (VIOLATED)
   u_counters.beat_event[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1722.59 1805.83  -83.25 (VIOLATED)
   u_mbist.fail_q[71]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1708.39 1785.69  -77.30 (VIOLATED)
   u_counters.retire_event[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1719.22 1770.30  -51.08 (VIOLATED)
   u_slice_3/store_data[469] (wcb_slice)  577.59  555.40  -22.19 (VIOLATED)
   ...
   Error: eco.tcl, 47 child process exited abnormally
   make[1]: *** [$FLOW_HOME/Makefile:839: run] Error 1
   make: *** [flow/wcb_top.mk:59: top-eco] Error 2

The first four lines are setup at SS before any repair, from slice 6's
event outputs and macro 71's BIST result to the strip; the fifth is hold
at FF. The top's signed-off run top-3437e37 read -62.7 ps of setup and
-24.7 ps of hold at the same point, on a top placed and routed on older
slice views.

Diagnosis
=========

Line 47 of flow/eco.tcl closes the block that starts the stage's child
sessions (swaps, repair, swaps on the rerouted wires, capture clock
step), and Tcl reports an error in such a block at its last line, so the
line names none of them. The child's own error line is not among the
lines kept. The cause below was found by reading the scripts for what
had not run on the top before; it has not been seen in a log of the top.

Since commit 237d2f2 the repair's last hold pass, after the whole-design
reroute, takes every pin below ECO_FINAL_HOLD_MARGIN (5 ps), where run
top-3437e37 took only pins below 0. The pass ends each pin with a report
line that printed its setup slack with ``format %.1f``. A pin that has no
setup path in the functional constraints gives the slack ``none``, and
the format stops the session:

.. code-block:: text

   Error: hc_old.tcl, 13 expected floating-point number but got "none"

That line came from a probe, a small placed design of the installed flow
with ``set_false_path -setup`` at one register input, given to the
procedure of 0ca4868. At the top, the 192 slice scan inputs are such pins:
the scan_in ports drive them through port buffers alone, and the mission
constraints make their setup false, since shift times it. Their hold is
checked, and the reroute moves it by up to 20 ps, so one of them in the
band from 0 to 5 ps stops flow/eco_repair.tcl.

Fix
===

Commit 61e3fc6 bounds the delay cells of a pin without a setup path by the
hold margin alone and reports its setup as not timed. On the probe the
procedure then inserts four delay cells and goes on:

.. code-block:: text

   [INFO FLW-0978] dpath.b_reg.out[0]$_DFFE_PP_/D: hold -29.1 ps, setup not timed
   [INFO FLW-0979] 4 delay cells ahead of 3 pins short of hold, 3 still short

For a pin with a setup path the procedure takes the same steps as before.
The ECO stage now stops under the name of the session that failed
(FLW-0989) or of the extraction (FLW-0993).

Not done
========

The clean rebuild at 61e3fc6 has not reached the top, so it is not shown
that the top's ECO stage now runs to its end, nor that the top meets
setup from -91.4 ps before repair (run rebuild-61e3fc6).
