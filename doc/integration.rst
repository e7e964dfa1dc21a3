.. ============================================================================
.. integration.rst  Integration notes for the GPU top level
.. ============================================================================

=============================
Silene-WCB Integration Notes
=============================

1 Design
========

Silene-WCB is delivered as one hard block, wcb_top, a column of about 102 by
1,210 um between the GPU crossbar on its west edge and the eight L2 banks on
its east edge. It contains eight hardened slices, wcb_slice, with nine
fakeregfile_128x64 macros each. Its ports and registers are given in the
interface description, and its sizes and budgets in the specification.

2 Hand-off Views
================

The Makefile builds the views of the following table for both levels from a
clean checkout. The workload run's activity, which is the power virus, and
the IR reports of both levels go with them.

=========  ===========================  ===============================================
View       Corners or modes             Contents
=========  ===========================  ===============================================
GDS        one                          full layout, with the slice and macro layouts
LEF        one                          abstract with signal and power pins; M6 open between the supply straps
Liberty    SS, TT, FF                   timing model of the ports, from the final SPEF
Netlist    one                          final Verilog netlist after scan stitching
SPEF       one                          parasitics of the final layout, one RC set
SDC        func, shift, bist            the constraints that the block was closed with
=========  ===========================  ===============================================

3 Clocks and Resets
===================

The block needs the clocks and resets of the following table.

============  =====================================================================
Port          Requirement
============  =====================================================================
clk_core      1.067 GHz (0.937 ns) in func and bist, 100 MHz in shift
clk_fabric    400 MHz (2.5 ns), asynchronous to clk_core, 100 MHz in shift
rst_core_n    active low, may be asserted and released asynchronously
rst_fabric_n  active low, may be asserted and released asynchronously
============  =====================================================================

Either domain may be reset alone, with its clock running. A core reset
discards every store not yet drained, every held probe and every outstanding
release, which is never acknowledged (interface description, section 8).

4 Supply and Bumps
==================

The block has one supply, VDD at the ASAP7 nominal 0.7 V, and VSS, fed by
C4 bumps on a 50 um pitch over the whole block that alternate VDD and VSS.
The following table gives the planned figures.

===============================  ================  ============================
Item                             Planned           Note
===============================  ================  ============================
Bump sites                       48                2 columns by 24 rows
Virus power                      290 mW            estimate, 35 mW per slice
Supply current at virus power    about 0.41 A      290 mW at 0.7 V
Static IR drop inside the block  2.4%              at virus power, both levels
===============================  ================  ============================

The IR figures take every bump as an ideal source, so drop in the package
and the bumps is outside the block's budget.

5 Port Timing
=============

Each port budget is the delay outside the block, counted from the clock
arrival at the block's registers. The budgets assume a BUFx4_ASAP7_75t_L
driver and a 5 fF load on every port, as the following table shows.

======================================  ===========  ============  ========
Ports                                   Clock        Budget        Edge
======================================  ===========  ============  ========
store_*, probe_in_*                     clk_core     450 ps        west
drain_*, probe_out_*                    clk_core     380 ps        east
release_*, release_ack_*                clk_core     500 ps        south
ahb_*                                   clk_fabric   1.1 ns        south
mbist_mode, test_mode, scan_en          static       450 ps        south
mbist_done, mbist_fail                  clk_core     380 ps        south
scan_in, scan_out                       shift        3.0 ns        south
======================================  ===========  ============  ========

The per-slice ports stand beside their slice, slice 0 at the south end.

6 Scan and BIST
===============

The block is fully scanned with 196 chains of at most 400 flops, one clock
domain per chain. Chain 24s+c is chain c of slice s, and chains 192 to 195
belong to the top: 192 to 194 hold core-clock flops and 195 the fabric
clock's. The top's core flops beyond those three chains stand at the head of
slice 0's chains, a few each, so that chains 0 to 23 are longer than the
other slice chains by that count. Shift runs with test_mode and scan_en at 1 and both clock
ports at 100 MHz, and capture with scan_en at 0. While test_mode is 1 the
core ports are closed and the resets come straight from their pins.

For memory BIST, raise mbist_mode with clk_core running and hold it. Any
traffic buffered in the block is discarded. The block starts the March C-
test on all 72 macros by itself and raises mbist_done when every slice has
finished, after about 800 clk_core cycles. mbist_fail then gives one bit per
macro, bit 9s+k for slice s macro k, and the same results can be read from
the MBIST registers. Drop mbist_mode to return to function. The results stay
until the next BIST or a core reset.

7 What the Views Leave Out
==========================

The kit's fakeregfile_128x64 has a typical timing view only, derated by 10%
at the slow and fast corners. Every figure of a path through a macro,
including those in the slice's Liberty, is therefore an estimate. The macro
power in the IR analysis is the specified 1.4 mW per macro, not a figure of
the kit's view. The Liberty views hold port timing only. No UPF is
delivered, since the block has one supply that is always on.
