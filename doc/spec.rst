.. ============================================================================
.. spec.rst  Silene-WCB specification, floorplan and clocking
.. ============================================================================

========================
Silene-WCB Specification
========================

1 Design
========

Silene-WCB is the L2 release engine and write coalescing buffer of an
integrated GPU. It sits between the GPU crossbar on the west and the eight
L2 banks on the east. Each of its eight slices gathers 64-byte stores into
256-byte regions, holds them in nine SRAM macros and writes them to its bank
as four 64-byte beats. A read probe that hits a pending region is held until
the region has left for the bank. A release drains every region of one scope
and is acknowledged in order. The design is built in ASAP7. Every figure in
this document is planned or derived. Measured figures are recorded with
their runs in runs/.

The slice, wcb_slice, is a hardened partition placed eight times, as
u_slice_0 to u_slice_7, with no parameter override. Slice s serves L2 bank s.
The top, wcb_top, holds the slices, the release sequencer, the counters, the
register block, the BIST controller, the reset synchronizers and the port
gates. The parameter ENTRIES sets the number of table entries. It was planned as
32, may lie between 20 and 32, and is 30, the count whose first placement
came nearest 26,000 cells. The macros are sized for 32 entries, so fewer
entries reduce capacity but not bandwidth. A slice holds the units of the following table.

===================  ====================================================================================
Unit                 Function
===================  ====================================================================================
Store ingress        registers each accepted store at the west edge
Region match table   ENTRIES entries in flops, searched by the store and the probe in every cycle
Merge path           write-stage registers, byte-enable expansion, nine macros, BIST multiplexers
Drain engine         selects entries, reads four beats each, egress queue and drain port
Probe pass-through   probe ingress, match mask, probe queue of four, whose head is the probe_out register
Release queue        four release snapshots, done pulses in order
March engine         March C- test of the nine macros
===================  ====================================================================================

The region tag is address bits 39:8 and the line is bits 7:6. Store address
bits 5:0 are not read. Each entry holds a valid bit, the tag, the scope, a
state (open, closed or draining), four line_written flags and four line_full
flags. A store whose 64 byte enables are all 1 sets the line_full flag of
its line. Partial stores never set it, even when together they cover the
line. Age is kept in an age matrix, so the oldest member of any set of
entries is found in one cycle.

Each entry owns four SRAM rows, at row address {entry[4:0], line[1:0]}. Data
macro k (u_bank_0 to u_bank_7) holds bytes 8k to 8k+7 of each line, and the
mask macro (u_bank_8) holds one byte-valid bit per byte. The first store to a
line of an entry writes the whole mask row with its byte enables, which
clears bits left by an earlier occupant. Later stores set bits under their
enables. A drained beat's byte enables are the mask row ANDed with the line's
line_written flag, so a line never written drains with drain_be zero.

2 Clocks and Modes
==================

The clocks are listed in the following table. Uncertainty is 28 ps for setup
and 8 ps for hold on every clock in every mode. Skew is held to 80 ps within a
slice and 100 ps across the hierarchy.

==========  ========  =========  ==========  ======================================================
Clock       Period    Frequency  Levels      Use
==========  ========  =========  ==========  ======================================================
clk_core    0.937 ns  1.067 GHz  slice, top  func and bist, one eighth of the 8,533 MT/s LPDDR5X rate
clk_fabric  2.5 ns    400 MHz    top         register block, asynchronous to clk_core
shift       10 ns     100 MHz    slice, top  scan shift, on the clk_core and clk_fabric ports
==========  ========  =========  ==========  ======================================================

Setup is closed at SS, 0.63 V, 100 C with OCV. Hold is closed at SS and at
FF, 0.77 V, 0 C. The typical corner is TT, 0.70 V, 25 C.

Each mode is set by case analysis on the test inputs, as the following table
shows. An input marked free is not set. Scan capture uses the functional
clocks with scan_en at 0 and is timed in func.

======  =========  =======  ==========  =================================================================
Mode    test_mode  scan_en  mbist_mode  Timed paths
======  =========  =======  ==========  =================================================================
func    0          0        0           every functional path, the main mode
shift   1          free     0           scan chains, reset synchronizers bypassed, scan_en timed at the
                                        shift clock as it switches between shift and capture
bist    0          0        1           March engines, macros, BIST controller
======  =========  =======  ==========  =================================================================

Every synchronizer is the two-flop wrapper wcb_sync2, which has no reset.
rst_core_n and rst_fabric_n each pass wcb_reset_sync, which takes both edges
through two flops and is bypassed in test_mode. mbist_mode is synchronized to
clk_core, and the core reset and mbist_mode are synchronized into the fabric
domain for STATUS and the ERROR response. A core-domain register is reached
by a four-phase handshake, with the request and the acknowledge each crossing
two flops. The address, data and write flops toward the core and the read
data flops toward the fabric have no reset and hold while their handshake
signal is high. They are bounded by set_max_delay of one period of the
receiving clock, with the hold check removed. The core side marks a
request as served when it executes it, and the mark clears only once the
synchronized request is low, so a core reset leaves it as it is. A request
served before a core reset is acknowledged again after it but not executed
again, and one not yet served is executed after the reset. The read data
flops therefore change at most once per request and never while the fabric
side may sample them, and a read that ends with OKAY returns its register's
value from before or after the reset. An acknowledge of a request withdrawn by a core reset may be short,
so the fabric side raises its next request only once it sees the core out
of reset and the acknowledge low. After a fabric reset the first request
waits four fabric cycles.

3 Slice Pipeline
================

Cycle 0 is the cycle in which a transfer is accepted, that is, valid and
ready are both high at the clk_core edge that ends it. The following table
gives the store and probe stages.

=====  ================================================================  ============================================================
Cycle  Store                                                             Probe
=====  ================================================================  ============================================================
0      accepted into the ingress register at the west edge               accepted into the ingress register at the west edge
1      matched, merged or allocated, table updated at the cycle's end    matched against the table and the store in its cycle 1
2      write-stage registers drive the macros, which write at its end    passes, or holds until every entry of its mask has retired
3                                                                        probe_out_valid from the egress register at the east edge
=====  ================================================================  ============================================================

The drain engine selects an entry and sets it draining in cycle d. It starts
the first read in cycle d+1 against an egress credit, and the macros read
beats 0 to 3 in cycles d+2 to d+5. The data of a read in cycle r enters the
egress queue at the end of cycle r+1 and is offered on drain_valid in cycle
r+2 at the earliest. A store that merged into the entry in cycle d writes at
the end of cycle d+1, before the first read, and a draining entry takes no
further writes, so a read never meets a write to the same row. The engine
holds the next selected entry while it reads the current one, so beats leave
back to back.

4 Ordering Rules
================

The rules of this section hold within one slice. Slices are ordered against
each other only through releases. A retiring entry is one whose fourth beat
completed its drain handshake in the previous cycle.

**O1 Merge and allocate.** In its cycle 1 a store finds the tail T of its
region, the youngest valid entry with its tag that is not retiring. If T is
open and has the store's scope, the store merges into T. Otherwise it
allocates a free entry, which is open and has the store's scope.

**O2 Scope change.** When a store allocates while T is open, T is closed. A
region therefore has at most one open entry, its youngest. A store to a
region that is draining allocates a new entry.

**O3 Predecessor order.** The predecessor of a new entry is T, if T exists.
An entry starts draining only after its predecessor has retired, so the
entries of one region drain in allocation order. The four beats of an entry
leave consecutively, line 0 first.

**O4 Probe close.** In its cycle 1 a probe's mask is the set of valid entries
of its region that are not retiring, including the entry that the store in
its cycle 1 allocates or merges into. A store and a probe accepted in one
cycle are therefore ordered store first. The open entry that the probe hits
is closed. The probe passes when every entry of its mask has retired, and
probes pass in acceptance order.

**O5 Probe bar.** An entry allocated in a probe's region after that probe's
cycle 1 does not start draining until the probe's probe_out handshake.

**O6 Release snapshot.** When a release reaches a slice, the slice records
every valid entry of the released scope that is not retiring, including the
entry of the store in its cycle 1 if that store has the scope. The open
entries of the snapshot are closed, so later stores allocate. The release is
done when every entry of its snapshot has retired, and done pulses follow
release order.

**O7 Retirement.** An entry retires at the drain handshake of its fourth
beat. The retirement is registered, so the entry is freed, and masks and
snapshots drop it, at the end of the following cycle. Probes and releases
therefore complete only after the data they cover has left the slice.

O4 and O5 give the probe rule, and O6 with the release latency gives the
release rule. Both are stated at the ports in the interface description,
sections 5.2 and 5.5.

5 Eligibility and Priority
==========================

An entry is eligible for drain when it is valid, not draining, and one of the
following holds:

* all four line_full flags are set;
* it is closed;
* the table holds at least ENTRIES-4 valid entries;
* an outstanding release's snapshot or a held probe's mask names it, or
  names a younger entry of its region.

An eligible entry is selectable when its predecessor has retired and no probe
bars it (O5). Among selectable entries the drain engine takes those named by
the oldest outstanding release first, then those named by held probes, then
any other. An older entry of a named region belongs to the class of the
named entry. Within a class the oldest entry is taken first.

6 Flow Control
==============

store_ready is a flop. It is 1 in cycle t+1 only while at least two entries
are free at the end of cycle t, after that cycle's allocation and with the
entry freed in that cycle counted. An accepted store therefore always finds
an entry in its cycle 1, and store ingress never stalls after acceptance.

probe_in_ready is a flop. It is 1 in cycle t+1 exactly when at most two of
the four probe queue slots are taken at the end of cycle t. A probe is never
refused after acceptance.

drain_valid comes from the egress queue. A read is issued only while the
queued beats and the reads in flight number fewer than four, which sustains
one beat per cycle (section 11.3), and drain_ready may stall the drain at any
beat. drain_ready and probe_out_ready are the only slice inputs not
registered before use, and they feed queue pointers and event flops alone.

7 Top
=====

The release sequencer holds up to four releases, each outstanding from its
handshake to its acknowledgment's. Every release input meets a register with
no logic in front of it, and the sequencer acts on a handshake in the cycle
after it, so the room between hold and setup on the release inputs goes to
hold delay alone (section 9.3). The port registers are listed in the
following table.

=============  ==================  =====
Register       Input               Reset
=============  ==================  =====
valid_q        release_valid       none
scope_q        release_scope       none
id_q           release_id          none
ack_ready_q    release_ack_ready   none
ready_shown_q  release_ready       0
ack_shown_q    release_ack_valid   0
=============  ==================  =====

The sequencer takes a release in the cycle in which valid_q and
ready_shown_q are both 1, the cycle after its handshake. Its scope is
broadcast through a register in the south strip, a second stage and a
register at the slice end, so every slice sees release_valid L_REL = 4 cycles
after the handshake. The second stage stands in the strip for slices 0 to 3
and near the middle of the column for slices 4 to 7. The slice registers it
once more before it takes the snapshot.

release_ready is a flop gated by open. Because a handshake in cycle t is
seen only in cycle t+1, release_ready counts its own offer as a release
taken. It is 1 in cycle t+1 when the port is open and the releases
outstanding at the end of cycle t-1, with one more if release_ready was 1 in
cycle t, number fewer than four. Releases offered back to back are taken in
consecutive cycles up to four outstanding. With three outstanding and none
offered, release_ready is 1 in every other cycle.

The done pulses of all eight slices are registered in the strip before
the sequencer counts them, since those of slices 4 to 7 spend most of the
cycle on the wire from the mid-column stage. When all eight slices have
reported done, the sequencer offers release_ack_valid with that release's
ID until release_ack_ready, in acceptance order. The handshake is seen in the next cycle, in which
release_ack_valid is held at 0 so that no acknowledgment is offered twice,
and the next acknowledgment can be offered in the cycle after.

Each slice has three 32-bit counters in the core domain, OCC, MERGE and DRAIN.
Its event pulses reach them through registers at the slice end, the
mid-column stage for slices 4 to 7 and the strip, and a counter includes
an event by cycle 6 after the handshake that caused it. The
AHB-Lite register block runs on clk_fabric, and its map is given in the
interface description, section 6.

Every valid and ready output of a core port is ANDed with open, and so is
every valid and ready input on its way to the slices. The sequencer pairs
its registered inputs with its registered outputs, which carry open, so the
logic sees exactly the handshakes that the port sees. Slice s has two hold
registers, one for the core reset and one for BIST, loaded at the same edge.
For slice s, open is 0 while either of them or test_mode is 1. They drive
the slice's rst_core_n and mbist_mode, so rst_core_n stays 1 during BIST.
The slice registers both once more, so a gate closes before the logic
behind it resets. The release port has its own pair of hold registers in
the strip, loaded at the same edge.

8 Reset and BIST
================

8.1 Core Reset
--------------

The synchronized core reset is ORed with the synchronized mbist_mode to form
the core hold, which loads the hold registers. The core ports close at a
clk_core edge two to three cycles after rst_core_n falls. Handshakes before
that edge complete normally, and their data is then lost with all buffered
state. Until the reset ends no core port handshakes, and every core valid and
ready output is 0. Gates and outputs change only in step with clk_core. A
core reset clears the table, every queue, the sequencer, the counters and
the BIST results and sets CTRL to 0x1, while the fabric domain keeps running
and answers ERROR for core-domain registers. The interface description,
section 8, gives the edges seen at the ports.

8.2 Fabric Reset
----------------

A fabric reset alone clears the AHB slave and the fabric side of the
handshake, and the core domain keeps running. The address, data and write flops that the core reads
have no reset and change only while the request and the synchronized
acknowledge are both low. A write already requested when the fabric reset
comes therefore completes in the core with its own data, or does not happen.

8.3 Memory BIST
---------------

While mbist_mode is 1 the core hold is set, so the slices, the sequencer and
the counters are held in synchronous reset and the core ports are closed.
CTRL and the register side of the crossing are reset only by a core reset,
so registers can be read during BIST. In the cycle after the eleventh edge
after the ports close (E14 in the Interface, section 8.3), mbist_start
pulses once at every slice, and each
March engine runs March C- on its nine macros in parallel with every write
mask bit set:

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

An element takes one cycle per row and one gap cycle, 774 cycles in all. A
mismatch sets the sticky mbist_fail bit of its macro. The top sets
mbist_done when all eight slices are done and keeps the results until the
next BIST start or a core reset. The done flags and results of every slice
are registered in the strip before the controller reads them, for the same
reason as the release done pulses. When mbist_mode falls the table is empty.

9 Floorplan and Clocking
========================

9.1 Slice
---------

The first slice outline follows from the areas in the following table. It
is set again from the measured cell area at RTL freeze, at 53% utilization
of macros and cells together.

=================  ===================  ==================================
Item               Planned              Basis
=================  ===================  ==================================
Macro area         2,530 um2            9 x 8.36 x 33.6 um
Cell area          4,000 to 4,500 um2   26,000 cells
Utilization        53%                  the requirements, section 5
Outline area       12,330 um2           (2,530 + 4,000) / 0.53
Outline            90 x 137 um          two macro rows of 33.6 um
Logic band         70 um                137 - 2 x 33.6 um
=================  ===================  ==================================

The macros stand in two rows flush with the north and south edges, five in
the north row with the mask macro and four in the south row. Every macro pin
is on the macro's west edge on M4, so each macro has a pin-access channel of
9 to 10 um on its west side, or 18 to 20 um between a mirrored pair. The
south row leaves a gap of about 18 um at the middle of the south edge.

The logic band between the rows carries the flow from west to east, from
the ingress registers and the region table in the west half to the drain
control, egress queue and output registers at the east edge. The write-stage
registers and mask expansion stand at the mouths of the macro channels, and
the probe lane runs along the middle of the band. The pins are placed as the
following table shows.

=============================================================  =====  =====  ======================
Pins                                                           Count  Edge   Span
=============================================================  =====  =====  ======================
store_*, probe_in_*                                            680    west   65 um within the band
drain_*, probe_out_*                                           680    east   65 um within the band
clk_core, rst_core_n, release_*, event_*, mbist_*, scan_*      73     south  gap of the south row
=============================================================  =====  =====  ======================

The slice clock enters on the south edge and its tree is built inside the
slice. The macro clocks are taken early from the tree to relieve SRAM hold
(section 11.4).

9.2 Top
-------

The top is one column of eight slices over a south strip. Its size follows
from the following table.

===========  ========  ======================================================
Item         Planned   Note
===========  ========  ======================================================
Width        102 um    slice width 90 um plus two port-buffer columns of 6 um
Slices       1,096 um  8 x 137 um, slice 0 at the south, all in R0
Channels     88 um     eight of 11 um, at most 12 um each
South strip  25 um     top logic, release, AHB, test and clock ports
Height       1,210 um  rounded up from 1,209 um
===========  ========  ======================================================

The port-buffer columns hold one buffer for each top port beside the slice
it serves, with store and probe ports on the west edge and drain and
probe-out ports on the east edge, in slice order. The other ports are on the
south edge. The top routes signals to M7, over the lower slices, and drops
to the slice pins in the channels with repeaters there. Over a slice, M1 to
M5 are blocked and M6 is open between the slice's supply straps, so top
nets run north on M7 and cross a slice east to west on M6. The hold and
slice-end registers of each slice stand in the channel below it, and the
mid-column stage and the core reset and BIST synchronizers in the channel
between slices 3 and 4, so no column net spans more than about 600 um in
one cycle. The broadcast stage of slices 0 to 3 stands in the strip, which
spares their release a leg down the column from the middle and a launch
clock on the other branch of the tree. During global placement the release sequencer, counters, BIST
control and register blocks are held in the strip and each slice's port
registers in the channel below the slice. The cell rows stand 0.81 um from
the slices, one row more than the grid's halo, so that every rail with
cells meets the channel's M5 straps.

The core clock runs from its south pin up an express run of buffers in the
east port-buffer column to the middle of the column, and across to the west
column. From there a tree of equal branches reaches a buffer in every
channel: a relay stage, one branch at the middle of each half of the column,
one at the middle of each pair of channels, and the channel buffer. Every
channel is reached through the same cells and the same wire length, so the
channel clocks agree at every corner. The express run keeps to the other
column, because wires beside the tree's branches slow them unequally. The
trunk routes on M6 and M7 with a free track on each side. Each channel
buffer drives a tap for its slice's clock pin and one for the top registers
nearest to it, and channel 0's also drives the strip's tap. The register
taps get short chains of delay buffers, so that the slices' registers and
the top's arrive together at the slow corner. The fabric clock tree stays in
the strip.

9.3 Clock Insertion and Skew
----------------------------

The core clock's insertion delay at the slow corner is given in the
following table, as estimated at global routing of run top-6dd6d19 with the
final slice views.

=================================  ============  ==========================================
Segment                            Slow corner   Note
=================================  ============  ==========================================
Port to tree root output           373 ps        express run, shared by every sink
Tree root to channel buffer        294 ps        four equal stages, shared within a channel
Channel buffer to slice registers  about 285 ps  slice tap (30 ps) and the slice's own tree
Channel buffer to top registers    about 285 ps  delay chain, tap and the register tree
Insertion at a register            about 950 ps  the same for the slices and the top
=================================  ============  ==========================================

The slice's own tree gives a mean arrival of 254 ps at the slow corner and
155 ps at the fast corner from its pin. Its ratio of fast to slow delay,
0.61, is that of its buffers. The delay chain of a register tap is built of
small buffers (BUFx2) with ratio 0.56, so at the fast corner a top register
arrives about 13 ps earlier than a slice register that is balanced with it
at the slow corner. The taps are balanced to within half a delay buffer,
about 9 ps, at the slow corner.

On-chip variation is 5% early and late on cells and nets. Between two
registers the timer removes it on the shared part of their clock paths.
Between a top register and a slice register below the same channel buffer,
285 ps of each path is apart, which costs 0.05 x 570 = 29 ps of setup at
the slow corner and about 17 ps of hold at the fast corner. Between the
strip and a far channel the paths part at the tree root, about 580 ps
apart on each side at the slow corner, which costs about 58 ps of setup,
and about 37 ps of hold at the fast corner, where the 13 ps lead and 8 ps
of uncertainty come on top.

A port path gets no such credit, since its input or output delay counts
from the mean arrival of the port's clock and the timer does not share that
reference with the register's clock path. Variation then acts on both full
insertions, about 0.10 x 950 = 95 ps at the slow corner and about 65 ps at
the fast corner. A release input needs that much data delay for hold at its
first register, while its 500 ps budget leaves about 300 ps for the rest of
the cycle. The release sequencer therefore registers every release input
with no logic in front of it (section 7). At the ratio of 0.56 of the delay
buffers, 65 ps of hold delay at the fast corner costs about 116 ps at the
slow corner, which fits in that room.

Skew is held to 80 ps within a slice and 100 ps across the hierarchy. At
the slow corner, the binding one, the across figure is the slice's latest
register over its mean, the spread of the channel buffers (under 10 ps by
construction), the balance of the register taps (within 9 ps either way)
and the early tail of the strip's register tree (about 9 ps). With the
slice's spread of 95 ps in run signoff-f70d5f8, whose latest registers
stand 62 ps after its mean, that is about 90 ps; the within-slice limit
needs the slice's own spread cut to below 80 ps (Design Review, finding
C1).

9.4 Routing Tracks
------------------

The slice routes signals on M2 to M5, and M2 and M4 are its horizontal
layers. About 720 wires of the store, drain, probe and address buses cross
the band's busiest cut. The following table gives the track budget of that
cut and of a macro pin channel.

===================================  ============  =====================================
Item                                 Value         Basis
===================================  ============  =====================================
M4 tracks in the 70 um band          1,460         48 nm pitch
Free of power via stacks             about 970     two thirds, as in a single-row band
M4 use with every crossing on M4     about 75%     720 / 970
Bits planned on M2 where M4 is full  about 300
Pins per macro                       210           all on the west edge
Vertical tracks, 9.5 um channel      about 450     M3 and M5, less one strap pair
Channel use                          about 47%     62% of the router's adjusted capacity
===================================  ============  =====================================

10 Power Grid and IR Drop
=========================

The slice grid has M1 and M2 rails, M5 straps and M6 straps. The M5 straps
stand 2.7 um apart over the whole core, the first half a pitch inside each
edge, because the 18 nm rails have about 46 ohm/um and the drop along them
grows with the square of the distance between straps. Straps of 2.16 um
pitch over each macro tap its M4 rails. A macro clock buffer, the largest
current of the rows beside a macro, stands between a VDD and a VSS strap. The top grid has M7 straps at the
slices' M6 pitch, and M8 and M9 meshes fed by C4 bumps on a 50 um pitch that
alternate VDD and VSS. M8 and M9 are wide under every bump pad, with more
cuts, and each bump feeds the M9 straps under its pad.

The drops of the two levels add, so the IR limit is split between them.
Static drop is linear in current, so the limit at 1.25 times the virus power
equals 2.4% at the virus power, which is what sign-off computes. The
following table gives the budget and the power behind it.

==============================  ==========  ====================================
Item                            Value       Note
==============================  ==========  ====================================
Limit per rail, 1.25 x virus    3.0%        the requirements, section 6
Same limit at virus power       2.4%        3.0 / 1.25
Slice share                     0.5%        from the slice's M6 pins
Top share                       1.9%        from the bumps to the slice pins
SRAM power per macro            1.4 mW      a read and a write every cycle
Virus power per slice           35 mW       12.6 mW in macros, 2.84 W/mm2
Virus power of the design       290 mW      2.35 W/mm2 over 0.123 mm2
==============================  ==========  ====================================

The power view of the macro is a run-time copy of the kit's Liberty with its
internal-power tables removed. Sign-off adds 1.4 mW to each instance, so that
figure stands alone. The kit's tables alone would give about 5.7 mW per macro
at this clock. The virus activity is that of the workload run (section
12.3) between virus_window_start_ns and virus_window_end_ns.

10.1 IR Hot Spots
-----------------

Three hot spots exceeded a level's share of the IR budget on a routed
database, two in the slice and one at the top. Each was cleared by a change
of the grid or of the placement beside it, and the run that measured each
state is named with its figures. All drops are sign-off's static drops at
the virus power, in percent of the 0.7 V supply.

The following table gives each hot spot, its cause and its fix.

====  =====  ==================================================  ==================================================
No.   Level  Hot spot and cause                                  Fix
====  =====  ==================================================  ==================================================
1     slice  The M5 straps stood 10.8 um apart to spare the      M5 straps 2.7 um apart from half a pitch inside
             buses' tracks, and the 18 nm rails between them     the core, and each macro clock buffer centred on
             have about 46 ohm/um. The macro clock buffers at    a VDD and VSS strap pair (finding L5).
             the core edge were worst.
2     slice  Bank 8's macro clock buffer stood on a strap pair   Each macro clock buffer takes the nearest free row
             whose straps stop short of its row, and             under a strap pair that spans that row, and is
             legalization moved it 1.5 um off the pair.          held firm through legalization.
3     top    The grid's M5 straps stopped at the slices' halo    The cell rows stand 0.81 um from the slices, so
             line and the cell rows started on it. The rail on   every rail with cells lies inside the straps'
             that line got no via to the straps, so the first    span (finding L9).
             and last VSS rail of each channel was fed only
             from the port-buffer columns, about 50 um away.
====  =====  ==================================================  ==================================================

The following table gives the drop before and after each fix, with its run.
The slice's share is 0.5% and the top's 1.9%.

====  ===============================================  ===============================================
No.   Before                                           After
====  ===============================================  ===============================================
1     VDD 1.21%, 8.49 mV at a region-table register    VDD 0.498%, VSS 0.542% (run route-33251ab).
      at (38.313, 19.71) um. VSS 1.23%, 8.6 mV at      A grid trial on the routed database of run
      bank 4's clock buffer at (8.586, 156.6) um       route-29a79ce gave 0.26% VDD and 0.24% VSS.
      (run route-29a79ce).
2     VSS 0.542%, 3.8 mV at bank 8's clock buffer at   VDD 0.261%, VSS 0.241%, worst in the logic band
      (44.334, 156.6) um. VDD 0.498% (run              at a clock buffer of the merge path's data stage
      route-33251ab).                                  and at an ingress register (run route-3d45411).
3     VSS 3.51% on the M1 rails of channels 1 to 5,    VDD 1.49%, VSS 1.21% (run signoff-f70d5f8).
      339 nodes, worst at a clock buffer of tap 3.
      VDD 1.11% (run top-c10d64d).
====  ===============================================  ===============================================

The timing of the same databases is given in the following table. Each
round changed more than the grid, so the timing moved for other reasons
too: the repair margins in run route-3d45411, and the placement regions,
the clock tree and the scan chains of the top in run signoff-f70d5f8
(findings L4, L7 and L8).

====  ===============  =================================  ==================================
No.   Check            Before                             After
====  ===============  =================================  ==================================
1     Setup, SS        -21.0 ps, 10 endpoints             -31.7 ps, 42 endpoints
                       (run route-29a79ce)                (run route-33251ab)
1     Hold, FF         +7.4 ps (run route-29a79ce)        +10.5 ps (run route-33251ab)
2     Setup, SS        -31.7 ps, 42 endpoints             +11.1 ps (run route-3d45411)
                       (run route-33251ab)
2     Hold, FF         +10.5 ps (run route-33251ab)       +10.5 ps (run route-3d45411)
3     Setup, SS        -216 ps, 135 endpoints             -228 ps, at the core reset's
                       (run top-c10d64d)                  synchronizer (run signoff-f70d5f8)
3     Hold, FF         -79 ps, 1,336 endpoints            -39.9 ps, 1,039 endpoints
                       (run top-c10d64d)                  (run signoff-f70d5f8)
====  ===============  =================================  ==================================

The slice of run signoff-f70d5f8, rebuilt from a clean checkout with the
flow of run route-3d45411, dropped 0.300% of VDD and 0.276% of VSS, with
setup +14.5 ps at SS and hold +0.03 ps at FF. Before any routed database,
review finding R10 had estimated 2.31% at the top and 0.36% in the slice
from the kit's measurements, and the early analysis of the floorplanned
top with 35 mW per slice gave 0.90% on each rail (run ir-b19489f). The top's
VDD drop rose from 1.11% in run top-c10d64d to 1.49% in run
signoff-f70d5f8; the records give no cause for that rise. The slice of run route-6dd6d19 dropped 0.299% of VDD and 0.273% of VSS
with setup +10.5 ps at SS and hold +11.4 ps at FF.

11 Derived Sizes and Margins
============================

11.1 Timing Budget
------------------

The period is divided as the following table shows. The SRAM has only a
typical view, so it is derated by 10%.

==========================  ========  ===========================================
Item                        Value     Basis
==========================  ========  ===========================================
Period                      937 ps    1.067 GHz
Setup uncertainty           28 ps
Usable per cycle            909 ps
OCV on cells and nets       5%        early and late
SRAM clock to output        240 ps    218 ps + 10%
SRAM setup                  55 ps     50 ps + 10%
SRAM hold                   50 ps     at every corner
Read path after the macro   669 ps    909 - 240, to the egress queue
Write path to the macro     854 ps    909 - 55, from the write-stage register
==========================  ========  ===========================================

11.2 Partition Port Budgets
---------------------------

Every slice input except the two ready inputs is registered inside the slice,
and no combinational path crosses a slice. The slice budgets add about 100
ps for the top's port buffer, wire and gate to the top's budgets, as the
following table shows. The west and east inputs add 50 to 60 ps more for the
variation of the top's clock tree, because the top's input delays count from
a register clock about 0.9 ns down that tree at SS, and its 5% OCV there is
not removed against the slice pin's clock. A budget is the delay outside the
level, counted from the mean clock arrival.

================================  ==========  ==========  ============  ===========
Slice ports                       Top budget  Top share   Slice budget  Slice share
================================  ==========  ==========  ============  ===========
store_*, probe_in_* inputs        450 ps      150 ps      600 ps        309 ps
store_ready, probe_in_ready       450 ps      100 ps      550 ps        359 ps
drain_*, probe_out_* outputs      380 ps      100 ps      480 ps        429 ps
drain_ready, probe_out_ready      380 ps      160 ps      540 ps        369 ps
south-edge ports                  500 ps      100 ps      600 ps        309 ps
scan_in, scan_out in shift        3.0 ns                  3.0 ns
================================  ==========  ==========  ============  ===========

The slice share is 909 ps less the slice budget. The south-edge ports
(rst_core_n, release_*, event_*, mbist_*) meet top registers in the channel
below the slice and take the release budget plus the same 100 ps.

The earliest arrival is the mean clock edge, except at store_valid and
probe_in_valid, which may arrive 40 ps before it, and at drain_ready and
probe_out_ready, which may arrive 30 ps before it. At each of these the
setup and the hold check that bind lie at different registers (store_valid
and probe_in_valid enable the ingress clock gates, clocked about 95 ps before
the registers behind them), so hold delay at the top would spend setup that
the pin does not have. The slice repairs their hold on the way to the
hold-bound registers instead.

11.3 Egress Queue Depth
-----------------------

A slot of the egress queue is claimed when a beat's read is issued in cycle
r-1. The macro reads in cycle r, the data enters the queue at the end of
r+1, and the beat is offered and accepted in r+2 at the earliest, which
releases the slot for a read issued in r+3. A slot is therefore held for four
cycles, so the queue has four slots and sustains one beat per cycle. Each
slot holds about 620 flops (data 512, byte enables 64, address 40, scope 4)
and the entry number, about 2,500 flops in all. A queue sized to the read
latency alone would cap the drain at two thirds of a beat per cycle.

11.4 Cell Estimates
-------------------

The planned cell counts and the counts of the routed databases of run
signoff-f70d5f8 are given in the following table. The measured counts are
written by scripts/cell_census.py, which sorts every instance into one
class by its master and by the name that the flow gives it. Fill, decap and
tap cells are counted apart from the cells.

================================  =========  ========  ================================================
Item                              Planned    Measured  Note
================================  =========  ========  ================================================
Cells per slice                   26,000     33,588    sets ENTRIES after the first placement
Slice logic                                  22,905    synthesized cells with the scan flops
Slice port buffers                           1,420     1,372 at the pins and 48 at the scan ports
Slice repeaters                              1,661
Slice clock tree                             1,348     with the nine macro clock buffers
SRAM hold buffers per slice       3,900      6,254     every hold buffer of the slice
Slice fill, decap and tap cells              46,478    18,992 fill, 23,999 decap, 3,487 tap
Cells at the top                  12,000     26,412    corrected from the first placement
Top logic                                    8,539     synthesized cells with the scan flops
Top port bits                     11,462     10,796    port buffers, 5,087 input, 5,701 output, 8 scan
Top repeaters                                1,586
Top clock tree                               361       trunk, taps, delay chains and register trees
Top hold buffers                             5,130
Top fill, decap and tap cells                117,630   19,873 fill, 77,373 decap, 20,384 tap
================================  =========  ========  ================================================

SRAM hold is planned with early macro clocks and the kit's HB delay cells
allowed for hold repair. The sign-off limits bound the synthesized cells at
1.5 times their settings of 52,000 per slice and 24,000 at the top.

12 Verification Plan
====================

12.1 Reference Model
--------------------

The Python reference model, model/wcb_model.py, is a cycle model of the
slice and the top. It predicts the handshakes, the L2 image of every region,
the probe_out order, the acknowledgment order and the counters, and its own
tests run under pytest.

12.2 Protocol Models
--------------------

The ordering rules are model-checked with Murphi in murphi/, run by make
model with rumur, at the smallest size at which requests collide. The
message model, wcb_messages.m, holds one region, two scopes, three entries
and one byte, with up to five stores, two probes and two releases. It checks
that a region has one open entry, its youngest, that entries keep one age
order, that beats arrive in sequence, that every probe_out sees exactly the
stores accepted before its probe, that no release is acknowledged before the
stores it covers have drained, that the final byte is the last store's, and
that no state deadlocks. It leaves out region completion, other regions, the
drain priority and the cycle timing, which the pipeline model covers.

The pipeline model, wcb_pipeline.m, steps the slice cycle by cycle with its
table, predecessor links, probe queue and masks, release queue and egress
queue, and with drain_ready and probe_out_ready as free inputs. It runs at
three entries with three stores and at two entries with four stores, the
smallest size at which the two-free-entry rule of store_ready meets a full
table. Regions have two lines of two bytes, the probe, release and egress
queues hold two, and there is one region, so drain priority is left out, as
are memory BIST and reset. Each run explores about two million states in
under a minute.

Both models were written before the RTL of the region table, the drain
engine, the probe path and the release queue. make model also plants 14
faults, one per rule, and fails unless each is found. One of them is the
first reading of the line flags, set with the SRAM write in cycle 2. The
pipeline model found that it loses data when two stores to one line merge in
consecutive cycles, since the second also counts as the line's first store
and its mask write clears the first store's bytes. The line flags are
therefore set with the table at the end of cycle 1, for a merge as for an
allocation. The ten shortest counterexamples of the planted faults are
directed sequences of the testbench.

12.3 Testbench Runs
-------------------

One self-checking testbench, module wcb_tb in tb/, drives wcb_top and serves
both levels. The slice configuration names u_slice_0 as its instance. Each
run is selected by +test=NAME, has a watchdog, and ends with BENCH PASS. The
runs are listed in the following table.

=============  ==============================================================================
Run            Stimulus and check
=============  ==============================================================================
workload       power virus with full-enable stores of toggling data, probes, a drain beat
               per cycle and releases back to back, prints the figures below
reset_core     core reset alone in mid-traffic and at each phase of an AHB handshake, one-edge
               core resets and BIST entries around a release's last beat, one-edge core
               resets during a CTRL write and an OCC read
reset_fabric   fabric reset alone in mid-traffic and during a CTRL write, every access kind
               while rst_fabric_n is low, and the first access served after it
backpressure   long and random lows on every ready input, probes and releases on draining regions
release_order  two scopes in one region, a release of each scope, acknowledgment order, and
               a store in the cycle of a release's snapshot, drained after older entries
mbist          BIST entry with regions pending and transfers offered, every macro passes
mbist_fault    one stuck bit in one macro of one slice, exactly that fail bit set
full_table     table filled with drain_ready low and store_valid held, then a probe, and
               allocations across the fill threshold drained in allocation order
retire_race    probes and releases swept from three cycles before to three after a last beat
probe_order    store, probe, store to one region, and a missing probe stalled by probe_out_ready
ahb            register map, reset values, ERROR cases, CTRL and counters
random         random traffic on every port with random back-pressure
=============  ==============================================================================

The workload figures are taken in the steady-state window. store_rate_pct
and drain_rate_pct are the lowest slice's accepted stores and drain beats
per cycle in percent, each at least 98. probe_latency_cycles is the longest
latency from a probe_in handshake to probe_out_valid of any probe that met
no pending region, no back-pressure and no held probe ahead of it, at most 4.

12.4 Own Scripts
----------------

Short scripts of the project cover what sign-off does not measure: a scan
shift simulation through every chain, a four-state simulation in Icarus in
which no control output is unknown after reset, flat timing of both levels
in OpenSTA, and the floorplan targets (utilization, keep-outs, pin sides,
macro orientation, chains, routing layers, channel widths and SLVT share).
