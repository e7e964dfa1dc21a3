.. ======================================================================
.. slice-45a453e.rst  Slice rebuilt on the age matrix mend
.. ======================================================================

=============================================
Run slice-45a453e: Outline Grown by the RTL
=============================================

The slice was rebuilt from synthesis at commit 45a453e, the first commit
with the age matrix that ranks the entry allocated in the previous cycle
youngest, in a clean clone on this machine with build/ empty and 8
threads. Its views were written at 294a2b6 and sign-off ran at 0043d43;
the slice's RTL, constraints and flow are the same at all three commits.

Flow
====

Synthesis gave 25,411 cells against 24,903 before the mend. The global
route had no overflow, and its repair ended at setup +35.3 ps at the
estimate. Detailed routing reached 0 violations in 21 passes in about
50 min (3 h 5 min in run signoff-dd154e7). The ECO stage met every
margin with threshold-voltage swaps alone:

.. code-block:: text

   [INFO FLW-0971] flavor swaps, round 1: 40 to SLVT, 6 to RVT: setup 10.5 ps, hold 10.1 ps, 0 slew, 0 capacitance
   [INFO FLW-0975] 46 flavor swaps meet every margin, no new wire

Sign-off
========

``signoff run signoff/wcb_slice.toml`` took 9 min and failed two checks;
every timing, layout and function check passed:

.. code-block:: text

   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/max: 14311 (at most 14214)
   FAIL  record       17 of 19 items passed, 0 s
           fail power_mw: 38.328, recorded as 36.728 (within 0.735)
           fail synth_cells: 25411, recorded as 24903 (within 498)
   SIGNOFF FAIL wcb_slice (not signed off): 26 passed; failed: goals, record; ...

Cause: the floorplan script sizes the core height from the synthesized
cell area unless it is given the frozen height, and the Makefile gave it
none. The outline had matched the frozen one because the cell count had
not moved since the freeze. The mend added 508 cells, so the die grew from
157.140 to 158.220 um in height. Commit 6ff9538 passes the frozen core
height of 156.060 um by default. The record check failed on figures that
moved with the RTL and with the power window (the power check now counts
only the virus window), and is renewed with --record on the rebuild.

=======================  ==========================  ==========================
Figure                   signoff-slice-12d78ed       this run
=======================  ==========================  ==========================
Die                      90.450 x 157.140 um         90.450 x 158.220 um
Synthesized cells        24,903                      25,411
Setup, SS                +10.5 ps                    +10.5 ps
Hold, FF                 +11.4 ps                    +10.1 ps
Power (virus)            36.47 mW, whole run         38.33 mW, virus window
IR drop (VDD, VSS)       0.299%, 0.273%              0.395%, 0.30%
=======================  ==========================  ==========================

The layout was not used further; the slice was built again from
synthesis at 6ff9538.
