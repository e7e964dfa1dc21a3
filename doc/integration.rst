.. ============================================================================
.. integration.rst  Integration notes for the GPU top level
.. ============================================================================

=============================
Silene-WCB Integration Notes
=============================

1 Design
========

Silene-WCB is delivered as one hard block, wcb_top, a column between the GPU
crossbar on its west edge and the eight L2 banks on its east edge. It holds
eight hardened slices, wcb_slice, with nine fakeregfile_128x64 macros each,
slice 0 at the south end. The interface description gives its ports and
registers, and the specification its sizes and budgets. Each measured
figure below names the run that measured it.

The outline is given in the following table.

==============  =================================================  ===============
Item            Value                                              Run
==============  =================================================  ===============
Top die         103.680 by 1,378.080 um                            signoff-f70d5f8
Top core        102.816 by 1,373.760 um                            signoff-f70d5f8
Slice die       90.450 by 157.140 um                               signoff-f70d5f8
Slice origins   x = 6.48 um, y = 38.88 + 168.48 s um, all R0       signoff-f70d5f8
Routing layers  M2 to M7 for signals, M8 and M9 for the supply     signoff-f70d5f8
==============  =================================================  ===============

2 Hand-off Views
================

The Makefile builds the views of the following table for both levels from a
clean checkout. The activity of the workload run between
virus_window_start_ns and virus_window_end_ns, which is the power virus, and
the IR reports of both levels go with them.

=========  ===========================  ===============================================
View       Corners or modes             Contents
=========  ===========================  ===============================================
GDS        one                          full layout, with the slice and macro layouts
LEF        one                          abstract with signal and power pins; M6 open between the supply straps
Liberty    SS, TT, FF                   timing model of the ports, from the final SPEF
Netlist    one                          final Verilog netlist after scan stitching
SPEF       one                          parasitics of the final layout, one RC set
SDC        func, shift, bist            the sign-off constraints, written from the layout
=========  ===========================  ===============================================

Each SDC is written by OpenSTA from the final database, its SPEF and the
mode's own constraints, and its first line names the script that wrote it.
It sources no other file, and every budget and bound in it is a number. A
port delay names a reference register, the one whose clock arrival is
nearest the registers' mean at every corner, and the file's header gives
that mean for each clock at SS, FF and TT. Before the hand-off is complete,
each SDC is read in a plain OpenSTA session in an empty folder, with only
the hand-off netlist and Liberty, and any error or unknown object fails it.

3 Pin Map
=========

All 11,464 signal pins are on three edges, as the following table shows.
Per-slice ports stand beside their slice in slice order, so the pins of
each slice lie within its own height.

========================================  =====  =====  ========  =====================  ===============
Ports                                     Pins   Edge   Layer     Span along the edge    Run
========================================  =====  =====  ========  =====================  ===============
store_*, probe_in_*                       5,440  west   M4        y 84.9 to 1,329.4 um   signoff-f70d5f8
drain_*, probe_out_*                      5,440  east   M4        y 84.9 to 1,329.4 um   signoff-f70d5f8
scan_in                                   197    south  M5, M7    x 2.8 to 35.8 um       top-6dd6d19
test_mode, scan_en, mbist_mode            3      south  M5, M7    x 36.0 to 36.3 um      signoff-f70d5f8
rst_core_n, clk_core                      2      south  M5, M7    x 36.5 to 36.6 um      signoff-f70d5f8
release_*, release_ack_*                  24     south  M5, M7    x 36.8 to 40.7 um      signoff-f70d5f8
clk_fabric, rst_fabric_n                  2      south  M5, M7    x 40.8 to 41.0 um      signoff-f70d5f8
ahb_*                                     86     south  M5, M7    x 41.2 to 55.5 um      signoff-f70d5f8
mbist_done, mbist_fail                    73     south  M5, M7    x 55.6 to 67.7 um      signoff-f70d5f8
scan_out                                  197    south  M5, M7    x 67.8 to 100.8 um     top-6dd6d19
========================================  =====  =====  ========  =====================  ===============

The north edge has no pins. The slice's own pins follow the specification,
section 9.1.

4 Clocks
========

The block needs the clocks of the following table.

==========  ====================================  ======================================
Port        func and bist                         shift
==========  ====================================  ======================================
clk_core    1.067 GHz (0.937 ns)                  100 MHz (10 ns)
clk_fabric  400 MHz (2.5 ns), asynchronous        100 MHz (10 ns)
==========  ====================================  ======================================

The core clock runs up an express run in the east port-buffer column and a
tree of equal branches in the west column to a buffer in every channel,
and the fabric clock's tree stays in the strip. The measured insertion and
skew are given in the following table. Insertion is the mean clock arrival
at the registers from the pin.

======================================  ===========  ===========  ===========  ===============
Figure                                  SS           TT           FF           Run
======================================  ===========  ===========  ===========  ===============
clk_core insertion, top registers       871.1 ps     694.5 ps     589.9 ps     top-3437e37
clk_core insertion, slice registers     860.3 ps     692.5 ps     594.0 ps     top-3437e37
clk_fabric insertion, port registers    64.5 ps      48.0 ps      38.5 ps      top-3437e37
clk_core insertion inside a slice       261.4 ps     196.9 ps     159.9 ps     slice-97de6ce
Top port register skew, clk_core        17.8 ps      12.8 ps      9.6 ps       top-3437e37
Top port register skew, clk_fabric      1.1 ps       0.9 ps       0.8 ps       top-3437e37
Skew across the hierarchy, flat         65.8 ps      44.7 ps      44.6 ps      top-3437e37
Skew within a slice, flat               60.4 ps      47.7 ps      41.2 ps      top-3437e37
Clock pin slew, top                                  35.4 ps                   top-3437e37
======================================  ===========  ===========  ===========  ===============

The skew limits are 80 ps within a slice and 100 ps across the hierarchy
(specification, section 2), and a port register may stand 46.9 ps from the
mean. The flat figures are read on the final netlists of both levels with
their extracted parasitics. The clock taps of slices 0 to 3 are SLVT
buffers, which bring those slices' clocks a few ps forward for hold at
their inputs.

5 Resets
========

Both resets are active low and may be asserted and released
asynchronously. Each is taken through two flops at both edges, and either
domain may be reset alone with its clock running. A core reset discards
every store not yet drained, every held probe and every outstanding
release, which is never acknowledged (interface description, section 8).

The following order is the one the testbench uses and the one the block
was verified with.

#. Start both clocks, and hold rst_core_n, rst_fabric_n, test_mode,
   scan_en and mbist_mode low.
#. Keep both resets low for at least 24 clk_core cycles.
#. Release rst_fabric_n.
#. Release rst_core_n at least two clk_core cycles later. The release port
   is ready after the third clk_core edge with rst_core_n high, and the
   slice ports after the fifth.
#. Before the first access to a core register, read STATUS until bit 0 is 0.

Each pin is bounded by one core period plus the clock insertion from the
pin to its first synchronizer stage, and has no hold check. While test_mode
is 1 the synchronizers are bypassed, and both reset pins must then be held
still.

6 Port Timing
=============

Each port budget is the delay outside the block, counted from the mean clock
arrival at the block's registers, which the hand-off SDC gives as the clock
arrival at its reference register (section 2). The budgets assume a BUFx4_ASAP7_75t_L
driver and a 5 fF load on every port. The flow places 10,796 port buffers
beside the pins (11,383 in run top-3437e37). The budgets are given in the
following table.

======================================  ===========  ============  ========
Ports                                   Clock        Budget        Edge
======================================  ===========  ============  ========
store_*, probe_in_*                     clk_core     450 ps        west
drain_*, probe_out_*                    clk_core     380 ps        east
release_*, release_ack_*                clk_core     500 ps        south
ahb_*                                   clk_fabric   1.1 ns        south
rst_fabric_n                            clk_fabric   450 ps        south
rst_core_n, mbist_mode, test_mode       clk_core     450 ps        south
mbist_done, mbist_fail                  clk_core     380 ps        south
scan_en, scan_in, scan_out              shift        3.0 ns        south
======================================  ===========  ============  ========

A drain beat is line aligned, so drain_addr bits 5:0 of every slice are tied
to 0, and store_addr bits 5:0 are not read. Sign-off meets every port
budget in run top-3437e37.

7 Supply, Bumps and IR Drop
===========================

The block has one supply, VDD at the ASAP7 nominal 0.7 V, and VSS. The C4
bumps of the following table stand over the whole block on a 50 um pitch
and alternate VDD and VSS along both axes.

===============================  ==============================  ===============
Item                             Value                           Run
===============================  ==============================  ===============
Bump sites                       54, 2 columns by 27 rows        signoff-f70d5f8
VDD and VSS bumps                27 each                         signoff-f70d5f8
Bump columns                     x = 26.84 and 76.84 um          signoff-f70d5f8
Bump rows                        y = 39.04 to 1,339.04 um        signoff-f70d5f8
Bump at x 26.84, y 39.04 um      VDD                             signoff-f70d5f8
Supply straps under each bump    three pairs on M8 and M9        signoff-f70d5f8
===============================  ==============================  ===============

The static IR drop is split between the levels, and the drops add. The
measured shares at the workload run's power are given in the following
table. The IR figures take every bump as an ideal source, so the drop in
the package and the bumps is outside the block's budget.

=================================  ============  ============  ========  ===============
Item                               VDD           VSS           Limit     Run
=================================  ============  ============  ========  ===============
Slice share                        0.35%         0.27%         0.5%      slice-97de6ce
Top share                          1.55%         1.36%         1.9%      top-3437e37
Sum of both levels                 1.90%         1.63%         2.4%      top-3437e37
Power, virus window, whole block   329.3 mW                              top-3437e37
Power, virus window, one slice     38.53 mW                              slice-97de6ce
Supply current                     about 0.47 A                          top-3437e37
=================================  ============  ============  ========  ===============

The top's worst drop is on VDD at (5.70, 454.41) um, at a delay cell in
the west port-buffer column, and on VSS at (102.95, 468.18) um, at an
output port buffer in the east column. Power and IR drop are taken over
the virus window of the workload run (223.9 to 1,160.9 ns), and the sum
at 1.25 times the virus power is 2.38% on VDD and 2.04% on VSS against
3% (runs/ir-top-3437e37.rst).

8 Scan and BIST
===============

The block is fully scanned with 197 chains of at most 400 flops, one clock
domain per chain, 58,115 flops in all (run top-3437e37). Chain 24s+c is
chain c of slice s, and chains 192 to 196 belong to the top. Each slice has
7,079 flops on its 24 chains, the longest of 295. The following table gives
the chains.

===============  ======  ==========  ==========================================  ===============
Chains           Count   Clock       Flops                                       Run
===============  ======  ==========  ==========================================  ===============
0 to 191         192     clk_core    slices 0 to 7                               top-3437e37
192 to 195       4       clk_core    354 top flops each                          top-3437e37
196              1       clk_fabric  67 top flops                                top-3437e37
===============  ======  ==========  ==========================================  ===============

Shift runs with test_mode and scan_en at 1 and both clock ports at 100
MHz, and capture with scan_en at 0 on the functional clocks. While
test_mode is 1 the core ports are closed and the resets come straight from
their pins. The timing of the block rests on the following conditions at
the tester and in the GPU.

* test_mode and scan_en are 0 in function and in BIST.
* test_mode changes only with the clocks stopped, or while every core valid
  and ready input is 0 and both reset pins have held still for two cycles.
* scan_en changes only while test_mode is 1.
* scan_out is not read at speed.

For memory BIST, raise mbist_mode with clk_core running and hold it. Any
traffic buffered in the block is discarded. The block starts the March C-
test on all 72 macros by itself and raises mbist_done when every slice has
finished, at the 792nd clk_core edge after the ports close (edge E795 in the
Interface, section 8.3). mbist_fail then
gives one bit per macro, bit 9s+k for slice s macro k, and the same results
can be read from the MBIST registers. Drop mbist_mode to return to function.
The results stay until the next BIST or a core reset.

9 Size
======

The instance counts of the final databases are given in the following
table. They are counted by scripts/cell_census.py.

===================  ===========  ===========  ===============
Class                One slice    Top          Run
===================  ===========  ===========  ===============
Logic                23,437       8,632        top-3437e37
Port buffers         1,420        11,383       top-3437e37
Repeaters            1,655        3,047        top-3437e37
Clock tree           1,139        372          top-3437e37
Hold buffers         6,162        3,132        top-3437e37
Cells                33,813       26,566       top-3437e37
Macros               9            8 slices     top-3437e37
===================  ===========  ===========  ===============

10 Open Items
=============

Both levels pass sign-off and the project's own checks in runs made stage
by stage from earlier runs' databases, the slice in run slice-97de6ce and
the top in run top-3437e37, whose slice stands in it. The block is not
signed off or released, since no clean rebuild of both levels from one
commit has passed: at commit 0ca4868 the rebuild stopped in the top's ECO
stage (run rebuild-0ca4868), and the rebuild at 61e3fc6 has not reached
the top. The following table lists what stays open in run top-3437e37.

=================================  ==========================================================
Item                               State in run top-3437e37
=================================  ==========================================================
Top hold margin                    +1.07 ps at FF at sign-off and +4.7 ps in flat timing,
                                   inside the 6 ps margin that the project aims at
Slice view at the west inputs      flat setup reads up to 19 ps less than through the
                                   slice's Liberty view (+1.5 ps flat at
                                   u_slice_2/store_data[131])
Release port                       an input's reference clock gets no credit for the path it
                                   shares with the capture clock (Design Review, C2)
test_mode at speed                 the testbench's random run moves test_mode with traffic
                                   offered, which the timing does not cover
=================================  ==========================================================

11 What the Views Leave Out
===========================

The kit's fakeregfile_128x64 has a typical timing view only, derated by 10%
at the slow and fast corners. Every figure of a path through a macro,
including those in the slice's Liberty, is therefore an estimate. The macro
power in the IR analysis is the specified 1.4 mW per macro, not a figure of
the kit's view. The Liberty views hold port timing only. Their input
checks include the slice's own 5% OCV, which OpenSTA's write_timing_model
leaves out and the flow adds after it; their clock-to-output arcs take the
top's cell derate. No UPF is delivered, since the block has one supply
that is always on.
