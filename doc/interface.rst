.. ============================================================================
.. interface.rst  Ports, registers and outcomes of Silene-WCB
.. ============================================================================

===================================
Silene-WCB Ports and Registers
===================================

1 Conventions
=============

Silene-WCB has a top, wcb_top, and eight copies of a hardened slice,
wcb_slice. This description gives every port of both levels, every register,
and the outcome wherever requests can meet on one address or resource. The
rules that it cites by number (O1 to O7) are the ordering rules of the
specification, section 4.

A transfer happens on a valid/ready port when valid and ready are both 1 at a
rising edge of the port's clock. The cycle that ends at that edge is the
transfer's cycle 0. An output valid stays 1 with its payload unchanged until
its transfer, except when the port closes for a core reset, BIST or
test_mode. The design does not require an input valid to be held, so a
source may withdraw or change an offer that has not been accepted. A ready
output may be 1 while valid is 0.

Per-slice ports of the top are packed vectors. Slice s uses bits
[W*s +: W] of a port whose slice field is W bits wide. A budget is the delay
outside the level, counted from the mean clock arrival, in both the input
and the output direction.

2 Top Ports
===========

2.1 Clocks and Resets
---------------------

The clock and reset ports are listed in the following table.

============  ===  =====  ==========  ========  ===============================================
Port          Dir  Width  Clock       Budget    Meaning
============  ===  =====  ==========  ========  ===============================================
clk_core      in   1                            core clock, 0.937 ns
clk_fabric    in   1                            fabric clock, 2.5 ns, asynchronous to clk_core
rst_core_n    in   1      async                 core reset, active low, both edges synchronized
rst_fabric_n  in   1      async                 fabric reset, active low, both edges synchronized
============  ===  =====  ==========  ========  ===============================================

2.2 West Edge
-------------

The store and probe ingress ports of the following table are on the west
edge, in slice order.

===============  ===  =====  ========  ======  ==============================================
Port             Dir  Width  Clock     Budget  Meaning
===============  ===  =====  ========  ======  ==============================================
store_valid      in   8      clk_core  450 ps  a store is offered
store_ready      out  8      clk_core  450 ps  the slice can accept a store (section 5.1)
store_addr       in   320    clk_core  450 ps  line address, bits 5:0 are not read
store_data       in   4096   clk_core  450 ps  64 bytes, byte i in bits 8i+7:8i
store_be         in   512    clk_core  450 ps  byte enables, bit i for byte i
store_scope      in   32     clk_core  450 ps  scope, 4 bits per slice
probe_in_valid   in   8      clk_core  450 ps  a read probe is offered
probe_in_ready   out  8      clk_core  450 ps  the slice can accept a probe (section 5.2)
probe_in_addr    in   320    clk_core  450 ps  read address, region tag in bits 39:8
probe_in_tag     in   128    clk_core  450 ps  request tag, 16 bits per slice
===============  ===  =====  ========  ======  ==============================================

2.3 East Edge
-------------

The drain and probe egress ports of the following table are on the east
edge, in slice order.

===============  ===  =====  ========  ======  ==============================================
Port             Dir  Width  Clock     Budget  Meaning
===============  ===  =====  ========  ======  ==============================================
drain_valid      out  8      clk_core  380 ps  a drain beat is offered to the L2 bank
drain_ready      in   8      clk_core  380 ps  the L2 bank accepts the beat
drain_addr       out  320    clk_core  380 ps  region base + 64 x line, bits 5:0 zero
drain_data       out  4096   clk_core  380 ps  line data, bytes with drain_be 0 undefined
drain_be         out  512    clk_core  380 ps  byte valid of the line
drain_scope      out  32     clk_core  380 ps  scope of the drained entry
probe_out_valid  out  8      clk_core  380 ps  a probe is passed to the L2 bank
probe_out_ready  in   8      clk_core  380 ps  the L2 bank accepts the probe
probe_out_addr   out  320    clk_core  380 ps  probe_in_addr of that probe
probe_out_tag    out  128    clk_core  380 ps  probe_in_tag of that probe
===============  ===  =====  ========  ======  ==============================================

2.4 South Edge
--------------

The release, register, test and BIST ports of the following table are on the
south edge. The AHB-Lite ports follow the AHB-Lite protocol as a slave.

=================  ===  =====  ==========  ========  ============================================
Port               Dir  Width  Clock       Budget    Meaning
=================  ===  =====  ==========  ========  ============================================
release_valid      in   1      clk_core    500 ps    a release is offered
release_ready      out  1      clk_core    500 ps    room for a release, by the rule of 5.4
release_scope      in   4      clk_core    500 ps    scope to release
release_id         in   8      clk_core    500 ps    ID, returned unchanged with the acknowledgment
release_ack_valid  out  1      clk_core    500 ps    the oldest outstanding release is complete
release_ack_ready  in   1      clk_core    500 ps    the acknowledgment is taken
release_ack_id     out  8      clk_core    500 ps    release_id of that release
ahb_hsel           in   1      clk_fabric  1.1 ns    slave select
ahb_haddr          in   12     clk_fabric  1.1 ns    byte address
ahb_htrans         in   2      clk_fabric  1.1 ns    a transfer when bit 1 is 1, bit 0 not read
ahb_hwrite         in   1      clk_fabric  1.1 ns    write when 1
ahb_hsize          in   3      clk_fabric  1.1 ns    only 3'b010, a word, is served
ahb_hwdata         in   32     clk_fabric  1.1 ns    write data
ahb_hready         in   1      clk_fabric  1.1 ns    the previous transfer has completed
ahb_hreadyout      out  1      clk_fabric  1.1 ns    0 for a wait state
ahb_hresp          out  1      clk_fabric  1.1 ns    1 for ERROR
ahb_hrdata         out  32     clk_fabric  1.1 ns    read data
test_mode          in   1      static      450 ps    1 in shift mode, closes every core port
scan_en            in   1      static      450 ps    scan shift enable, clock-gate test enable
scan_in            in   197    shift       3.0 ns    bit 24s+c to slice s chain c, 192 to 195 top core, 196 fabric
scan_out           out  197    shift       3.0 ns    as scan_in
mbist_mode         in   1      async       450 ps    1 for memory BIST, synchronized to clk_core
mbist_done         out  1      clk_core    380 ps    BIST finished on every slice
mbist_fail         out  72     clk_core    380 ps    bit 9s+k for slice s macro k, sticky
=================  ===  =====  ==========  ========  ============================================

mbist_done and mbist_fail are not gated by the port gates. They hold from the
end of a test until the next BIST start or a core reset.

3 Slice Ports
=============

The slice has the ports of the following table. All run on clk_core except
scan_in and scan_out, which shift at 10 ns. Every input except drain_ready
and probe_out_ready is registered inside the slice before it reaches logic,
and no combinational path crosses the slice. The slice has the parameter
ENTRIES, 30 by default, which the top does not override. A budget is the
longest delay outside the slice, counted from the mean clock arrival at its
registers. The shortest is 0, except at store_valid and probe_in_valid,
which may arrive 40 ps before that clock, and at drain_ready and
probe_out_ready, which may arrive 30 ps before it.
The input budgets hold 50 to 60 ps for the variation of the top's clock tree.

===============  ===  =====  ======  ==================================================================
Port             Dir  Width  Budget  Meaning
===============  ===  =====  ======  ==================================================================
clk_core         in   1              core clock
rst_core_n       in   1      600 ps  synchronous reset, active low, from a top register. 0 also clears
                                     the March engine and its results
store_valid      in   1      600 ps  as at the top
store_ready      out  1      550 ps  flop output
store_addr       in   40     600 ps  bits 5:0 are not read
store_data       in   512    600 ps  as at the top
store_be         in   64     600 ps  as at the top
store_scope      in   4      600 ps  as at the top
probe_in_valid   in   1      600 ps  as at the top
probe_in_ready   out  1      550 ps  flop output
probe_in_addr    in   40     600 ps  passes through whole
probe_in_tag     in   16     600 ps  passes through
drain_valid      out  1      480 ps  flop output
drain_ready      in   1      540 ps  feeds the egress queue pointers only
drain_addr       out  40     480 ps  as at the top
drain_data       out  512    480 ps  as at the top
drain_be         out  64     480 ps  as at the top
drain_scope      out  4      480 ps  as at the top
probe_out_valid  out  1      480 ps  flop output
probe_out_ready  in   1      540 ps  feeds the probe queue pointers only
probe_out_addr   out  40     480 ps  as at the top
probe_out_tag    out  16     480 ps  as at the top
release_valid    in   1      600 ps  one-cycle pulse, same cycle in every slice. At most four releases
                                     are outstanding at a slice, each from its release_valid to its
                                     release_done
release_scope    in   4      600 ps  scope of that release
release_done     out  1      600 ps  one-cycle pulse per completed release, in order, 3 cycles after
                                     release_valid when the snapshot is empty and no older release is
                                     outstanding
event_alloc      out  1      600 ps  an entry was allocated, 1 in cycle 2 of the store
event_merge      out  1      600 ps  a store merged into an open entry, 1 in cycle 2 of the store
event_retire     out  1      600 ps  an entry retired, 1 in the cycle after its fourth beat's handshake
event_beat       out  1      600 ps  1 in the cycle after each drain handshake
mbist_mode       in   1      600 ps  1 holds every functional flop in reset
mbist_start      in   1      600 ps  one-cycle pulse, starts March C- on all nine macros
mbist_done       out  1      600 ps  1 from the end of a test to the next start or reset, rising 777
                                     cycles after the mbist_start pulse
mbist_fail       out  9      600 ps  sticky, bits 0 to 7 data macros, bit 8 mask macro
scan_en          in   1      3.0 ns  clock-gate test enable, scan select after insertion
scan_in          in   24     3.0 ns  unread in RTL, stitched by the flow
scan_out         out  24     3.0 ns  tied low in RTL, driven by the chains after stitching
===============  ===  =====  ======  ==================================================================

4 Top Signals Seen by a Slice
=============================

Slice s's rst_core_n and mbist_mode come from two hold registers for that
slice, one for the reset and one for BIST, loaded at the same edge, which
also drive its port gates. During BIST rst_core_n stays 1. The slice
registers both inputs once more, so its ports close two edges before its
logic resets. release_valid reaches every slice L_REL = 4 cycles after the
top's release handshake, and release_done and the event pulses reach the
sequencer and counters through registers (sections 5.5 and 6.1).

5 Transfers
===========

5.1 Store
---------

A store writes the bytes of store_data whose store_be bit is 1 into the line
at store_addr. It merges or allocates by O1 and O2. A store with store_be
all zero is handled like any other and changes no byte. store_ready follows
the rule of the specification, section 6, and falls while fewer than two
entries are free.

5.2 Probe
---------

A probe passes through the slice unchanged, in acceptance order. With no
pending entry of its region, no back-pressure and no held probe ahead of it,
probe_out_valid is 1 in cycle 3 after the acceptance cycle. A probe that hits
pending entries is held by O4. At its probe_out handshake, the L2 image of
its region is exactly the result of all stores to that region accepted at the
slice in or before the probe's acceptance cycle. probe_in_ready follows the
rule of the specification, section 6.

5.3 Drain
---------

Each entry drains as four beats that leave consecutively, line 0 first, with
drain_addr equal to the region base plus 64 times the line. drain_be gives
the bytes written into that line since the entry was allocated, and is zero
for a line never written. drain_scope is the entry's scope. The L2 image of a
region is the result of applying, in handshake order, the bytes of every
beat whose drain_be bit is 1.

5.4 Release
-----------

A release is outstanding from its handshake until the handshake of its
acknowledgment, and at most four are outstanding. release_ready follows the
rule of the specification, section 7, which counts an offer of release_ready
as a release taken, so releases offered back to back are taken in
consecutive cycles up to four outstanding. release_id may take any value,
repeats included, and is returned unchanged. Acknowledgments follow
acceptance order, and release_ack_valid is 0 in the cycle after each
acknowledgment's handshake.

5.5 Release Coverage
--------------------

When release_ack_valid rises for a release of scope S, every store of scope S
accepted at any slice in or before that release's handshake cycle has left
its slice, with every beat of its entry handshaked. Stores of scope S
accepted up to L_REL + 1 cycles after the handshake may also be covered.
For a release of a scope with nothing pending, release_ack_valid rises in
cycle 12 after the handshake cycle when no older release is outstanding.

6 Registers
===========

6.1 Register Map
----------------

The register block is an AHB-Lite slave of 32-bit words on clk_fabric. Its
map is given in the following table. Slice s is 0 to 7.

===============  ============  ======  ======  ==========  ====================================
Offset           Name          Domain  Access  Reset       Fields
===============  ============  ======  ======  ==========  ====================================
0x000            ID            fabric  RO      0x57CB0100  constant
0x004            STATUS        fabric  RO      0x0         bit 0 core_in_reset, bit 1 mbist_mode
0x008            CTRL          core    RW      0x1         bit 0 count_enable, bit 1 clear
0x00C            MBIST_STATUS  core    RO      0x0         bit 0 done, bit 1 any_fail
0x010            MBIST_FAIL0   core    RO      0x0         mbist_fail bits 31:0
0x014            MBIST_FAIL1   core    RO      0x0         mbist_fail bits 63:32
0x018            MBIST_FAIL2   core    RO      0x0         bits 7:0 hold mbist_fail bits 71:64
0x100 + 0x10*s   OCC[s]        core    RO      0x0         valid entries of slice s
0x104 + 0x10*s   MERGE[s]      core    RO      0x0         merges of slice s
0x108 + 0x10*s   DRAIN[s]      core    RO      0x0         drain beats of slice s
===============  ============  ======  ======  ==========  ====================================

Unused bits read 0. STATUS bit 0 is 1 while rst_core_n holds the core in
reset and 0 during BIST, and bit 1 is 1 while mbist_mode is 1, each seen
through two fabric flops. Writing 1 to CTRL.clear clears MERGE and DRAIN of
every slice, and the bit reads 0. MERGE and DRAIN count only while
count_enable is 1. OCC adds 1 on event_alloc and subtracts 1 on
event_retire, whatever CTRL holds. A counter includes an event by cycle 6
after the handshake that caused it. The counters are 32 bits wide and wrap.
A core reset sets CTRL to 0x1 and clears the counters and the BIST results.
During BIST the counters are held at zero and CTRL keeps its value.

6.2 Responses
-------------

An access is taken when ahb_hsel, ahb_htrans bit 1 and ahb_hready are all 1.
Its response is given in the following table.

=================================================  =================  =====  =============
Access                                             Wait states        HRESP  Effect
=================================================  =================  =====  =============
Read of ID or STATUS                               none               OKAY   read
Core register, core running                        until acknowledge  OKAY   read or write
Write to ID or STATUS                              none               OKAY   ignored
Write to a core RO register                        until acknowledge  OKAY   ignored
Unmapped offset, hsize not 3'b010, haddr[1:0] > 0  one                ERROR  none
Core register while the core is in reset           one                ERROR  none
Any other, during a fabric reset (section 8.2)     none               OKAY   none
=================================================  =================  =====  =============

An ERROR response takes two cycles, the first with HREADYOUT 0. An access to
a core register is made by a four-phase handshake. The fabric side raises a
request with held address, data and write flops. The core side performs the
access and raises an acknowledge with held read data. The fabric side then
completes the transfer with OKAY and drops the request, and the core side
drops the acknowledge. A read returns the value at the moment the core side
serves it. After a core reset has withdrawn a request, the next request waits
until the fabric sees the core out of reset and the acknowledge low. After a
fabric reset the first request waits four fabric cycles.

7 Outcomes Where Requests Meet
==============================

The following table gives the outcome of every case in which requests meet
on one region, entry or resource. Unless a row says so, the cases are at one
slice.

=================================================  =================================================================
Case                                               Outcome
=================================================  =================================================================
Store, probe and release to one region, one cycle  The store and probe at one slice and the release at its port are
                                                   accepted in one cycle. The store is ordered first. The probe's mask
                                                   includes the store's entry and closes it. The release covers the
                                                   store if the scopes match (5.5). probe_out and release_ack may come
                                                   in either order.
Two scopes in one region                           X1 (scope A) allocates e0. Y (scope B) allocates e1 and closes e0.
                                                   X2 (scope A) allocates e2 and closes e1. They drain e0, e1, e2, so
                                                   the L2 ends with X2. A release of B drains e0 and e1 and is
                                                   acknowledged without waiting for e2.
Store after a probe, one region                    Store A=1, probe A, store A=2. The probe's probe_out handshake sees
                                                   A=1, never A=2, because the probe closed A=1's entry and the entry
                                                   of A=2 waits for that handshake (O5).
Full table                                         store_ready is 0. Probes and releases are still accepted. Every
                                                   entry is eligible, so drain proceeds while drain_ready is 1.
drain_ready 0                                      The beat and its payload are held. Probes and releases that wait on
                                                   the region wait too. The table fills and store_ready falls.
probe_out_ready 0                                  The probe is held. Later probes queue until probe_in_ready falls.
                                                   Entries allocated in a queued probe's region after its match do not
                                                   drain, so a release covering them, and stores once the table is
                                                   full, wait for probe_out_ready.
Missing probe stalled, later store to its region   The store's entry waits for the probe's probe_out handshake (O5), so
                                                   the L2 at that handshake holds none of the store's bytes.
release_ack_ready 0                                The acknowledgment is held and the release stays outstanding. After
                                                   four, release_ready is 0. Slices keep draining.
store_ready or probe_in_ready 0                    No transfer. The offer may be held, changed or withdrawn.
Retire and probe or release in one cycle           An entry retiring in the probe's cycle 1 or at the release's arrival
                                                   is left out of the mask or snapshot. Its data has already left, so
                                                   both rules hold.
Retire and store to its region in one cycle        The retiring entry is not the tail. The store allocates a new entry.
Two releases of one scope                          Each takes its own snapshot. Acknowledgments follow acceptance order.
Release handshake and stores at several slices     Every slice covers its stores of that scope accepted in or before
                                                   the handshake cycle.
release_ready 0                                    Four releases are outstanding, or three with release_ready 1 in the
                                                   cycle before. After four, release_ready is 1 again from the second
                                                   cycle after an acknowledgment's handshake.
ahb_hready 0                                       No address phase is taken. A data phase of this slave in progress
                                                   is not affected.
Counter event and register read                    Order free. The read returns the value before or after the event.
Counter event and CTRL.clear                       Order free. The counter holds 0 or 1 after the clear.
=================================================  =================================================================

8 Resets and Test Modes
=======================

8.1 Core Reset Alone
--------------------

Let E1 be the first clk_core rising edge at which rst_core_n is low. The
core outcome is given in the following table. In silicon the synchronizer
may resolve one edge later, which moves every edge by one.

=====================================  ===============================================================
Item                                   Outcome
=====================================  ===============================================================
Last handshake                         at edge E3 at the latest
Ports closed                           from E3, with every core valid and ready output 0, to R3 for
                                       the release ports and to R4 for the slice ports
Logic in reset                         from E4 at the top and from E5 in the slices
Lost                                   undrained store data, held and queued probes, outstanding
                                       releases (never acknowledged), beats not yet handshaked, so a
                                       region may be partly drained, counters, CTRL, BIST results
AHB during the reset                   core registers ERROR, also an access already waiting if the
                                       fabric sees the reset before the acknowledge. ID and STATUS are
                                       read normally, STATUS bit 0 reads 1.
Access caught by the reset             ends with OKAY if the acknowledge comes first, as after a reset
                                       too short for the fabric to see. A request that the core side
                                       executed before the reset is not executed again, and one that it
                                       had not yet executed is executed after the reset, so a read
                                       returns its register's value from before or after the reset, and
                                       a write is lost with CTRL or takes effect after the reset. A
                                       request that reaches the core side after its reset is executed,
                                       even if the fabric then sees the reset and ends the access with
                                       ERROR.
Exit                                   let R1 be the first edge at which rst_core_n is high. The hold
                                       registers clear at R3. The slice port gates open at R4, one edge
                                       later, so that even a hold of one cycle ends after the slices' own
                                       reset. release_ready is 1 after R3, and store_ready and
                                       probe_in_ready rise at R5.
First AHB access after the reset       served normally once the fabric sees the reset end. The fabric
                                       side waits for the acknowledge to be low before its next request.
Fabric domain                          keeps running
=====================================  ===============================================================

8.2 Fabric Reset Alone
----------------------

Let F1 be the first clk_fabric rising edge at which rst_fabric_n is low, and
G1 the first at which it is high again. The fabric's reset synchronizer
asserts its output after F2 and releases it after G2, so the reset response
runs from F3 to G3. In silicon the synchronizer may resolve one edge later,
which moves F3 or G3 by one. The fabric outcome is given in the following
table.

=====================================  ===============================================================
Item                                   Outcome
=====================================  ===============================================================
Lost                                   the AHB transfer in progress at F3, whose data phase ends with
                                       OKAY in the cycle after F3, and the fabric side's request
Core domain                            keeps running, with traffic, counters and CTRL unchanged
Write already requested                completes in the core with its own data, or does not happen
AHB outputs during the reset           HREADYOUT 1, HRESP OKAY in every cycle from F3 to G3
Address phase at F3 to G2              no wait state, OKAY, no effect. ID and STATUS read normally.
First access after the reset           the one whose address phase is sampled at G3 or later is served
                                       normally. ID and STATUS at once, core registers by handshake
                                       once the acknowledge is low
=====================================  ===============================================================

8.3 Memory BIST
---------------

mbist_mode is synchronized like rst_core_n and closes the core ports at the
same edges. BIST entry and exit are given in the following table.

=====================================  ===============================================================
Item                                   Outcome
=====================================  ===============================================================
Entry                                  as a core reset for traffic. Entries, queues and outstanding
                                       releases are lost, and the table is cleared without draining.
Offers during BIST                     never accepted. A release_valid held through BIST is accepted
                                       after exit, if still offered.
Test                                   mbist_start pulses at every slice in the cycle after E14,
                                       March C- takes 774 cycles, and mbist_done rises at E795
Registers during BIST                  served by handshake. Counters read 0, CTRL is kept.
Exit                                   when the synchronized mbist_mode falls, ports open as after a
                                       core reset, with the table empty and the results kept
=====================================  ===============================================================

8.4 Test Mode
-------------

While test_mode is 1 every core port is closed, and both reset synchronizers
are bypassed so the resets come straight from their pins. test_mode resets
nothing, so buffered state is kept unless a scan shift replaces it.
