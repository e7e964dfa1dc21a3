.. ============================================================================
.. design_review.rst  Review findings of the Silene-WCB plan
.. ============================================================================

==========================
Silene-WCB Design Review
==========================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases
through it, recomputing its budgets and showing each fault with a failing
case. A second review covered the changes that followed. The findings and
their fixes are listed below. Rules O1 to O7 are those of the specification,
section 4. A run marked planned has not been made yet.

2 Findings
==========

The following table lists every finding. R1 to R13 come from the first
review and S1 to S4 from the second. L1 to L3 were found later by the protocol models and the testbench, and L4 to L18 by the routed runs.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Stores X1 (scope A), Y (scope B) and X2 (scope A) write byte 0 of one region. X2 merges into X1's older entry, which drains first, so the L2 keeps Y. A release of B then waits on X1's entry, which nothing makes eligible.
     - high
     - A region has one open entry, its youngest. A store of another scope closes it and allocates (O1, O2). A named entry makes the older entries of its region eligible.
     - release_order, Murphi message model
   * - R2
     - With drain_ready low after three beats, the fourth beat's read clears the probe's mask. The probe leaves while beats remain queued and reads old data. A release is acknowledged the same way.
     - high
     - An entry retires at the drain handshake of its fourth beat (O7). Each queued beat carries its entry number.
     - backpressure
   * - R3
     - The table is full and store_ready, set a cycle earlier, accepts a second store. It finds no entry, and a probe of the first store's region passes ahead of it.
     - high
     - store_ready is 1 only while two entries will be free after the current allocation.
     - full_table
   * - R4
     - An entry retires in the cycle in which a probe of its region matches. The mask keeps it after its clear, so the probe holds forever or drains the entry's next occupant early. A release snapshot taken then never completes.
     - high
     - Masks and snapshots take entries that hit and are not retiring (O4, O6).
     - retire_race, Murphi pipeline model
   * - R5
     - A probe holds on a closed region for six cycles. A probe to an idle address one cycle later waits behind it and takes eight cycles.
     - medium
     - Probes stay in order. The latency figure counts probes with no held probe ahead, the requirement's case without contention.
     - workload, probe_order
   * - R6
     - rst_core_n falls while an AHB counter read waits for the core, and HREADYOUT stays low for the whole reset. A toggle handshake reset on one side starts a false transfer.
     - high
     - Four-phase handshakes with held data, each register in one domain, the core reset synchronized into the fabric domain, and an ERROR response at once during a core reset.
     - reset_core, reset_fabric, ahb
   * - R7
     - A store offered as rst_core_n falls is accepted and then erased. A store accepted during BIST never reaches the SRAM, and March data later drains as store data.
     - medium
     - Valid and ready of every core port are gated at the top by the core hold and test_mode. BIST runs with the ports closed and ends with the table empty.
     - reset_core, mbist
   * - R8
     - Sign-off adds the specified 1.4 mW to the kit view's clock-pin power of 5.7 mW, so each macro counts 7.1 mW and the design about 0.7 W.
     - high
     - The power view is a run-time copy of the macro's Liberty without internal-power tables or leakage.
     - sign-off power of the slice: 14.4 mW of macros, the specified 12.6 mW and 1.8 mW of switching on the nets that the macros drive, which the analysis books to them (run route-3d45411)
   * - R9
     - About 720 wires cross a 54 um band under one macro row, which has about 755 M4 tracks free of power vias, 95% before any other net. The 680 west pins need 65 um of edge.
     - high
     - Two macro rows, a 90 by 137 um slice with a 70 um band, pins within the band and about 300 bits on M2.
     - global route of the slice with the real grid, no overflow, 946 M4 nets at the busiest cut, 51% of the raw tracks (run grt-ab2e81e); routed with 0 router violations (run route-29a79ce); congestion map in doc/images
   * - R10
     - At 2.84 W/mm2, scaling from the kit's measurements gives 2.31% at the top and 0.36% in the slice, 2.67% against 2.4% at virus power.
     - high
     - The budget is split 0.5% in the slice and 1.9% at the top. M8 and M9 are widened under every bump with more cuts, and M7 straps follow the slices' M6 pitch.
     - early power-grid analysis of the top, 0.90% per rail (run ir-b19489f); slice sign-off 1.23% on the first grid (run route-29a79ce), 0.542% on the grid of L5 (run route-33251ab) and 0.261% VDD, 0.241% VSS with the clock buffers on strap rows (run route-3d45411); top sign-off IR (see the README)
   * - R11
     - A read in cycle r leaves the egress queue in r+2 and its credit returns in r+3, so a queue sized to the read latency passes two beats in three cycles.
     - medium
     - The queue covers the whole credit loop, four slots, and its flops are in the estimate.
     - workload, backpressure
   * - R12
     - One buffer per top port is about 11,400 cells against the top's 12,000. The 1,296 SRAM inputs of a slice need about 3,900 hold buffers.
     - medium
     - Placed counts include port and hold buffers, ENTRIES is set from the placed count, and the top's estimate is corrected from its first placement. Macro clocks are taken early.
     - placed slice count 25,944 at 30 entries (run place-ab2e81e); 4,233 hold buffers after the first slice tree (run cts-ab2e81e); top placed at 21,075 cells, 13,102 of them buffers (run top-29a79ce)
   * - R13
     - A 6 um macro pin channel gives 283 vertical tracks for 210 pins, 99% of the router's adjusted capacity.
     - medium
     - Channels of 9 to 10 um per macro, or 18 to 20 um between a mirrored pair.
     - global route of the slice, no overflow, at most 44% of the raw M3 tracks in a channel (run grt-ab2e81e); congestion map in doc/images
   * - S1
     - Store A=1, probe A, store A=2. The second store merges into the open entry and the probe returns 2. A missing probe stalled by probe_out_ready is also overtaken by a later store's drain.
     - high
     - A probe's match closes the open entry it hits, and entries allocated after it in its region do not drain until its probe_out handshake (O4, O5).
     - probe_order, Murphi models
   * - S2
     - mbist_mode gated only the port outputs. The logic behind them accepted a held release_valid in every cycle, and the table clear removed an entry that a release waited for.
     - high
     - All functional core state is held in synchronous reset while mbist_mode is 1, and valid and ready are gated in both directions from the same registers.
     - mbist
   * - S3
     - The asynchronously asserted reset changed valid and ready at any time, including the neighbours' sampling edge.
     - medium
     - Both edges of the core reset are synchronized. Gates and synchronous resets are driven from that signal, and a gate closes no later than its logic resets.
     - reset_core, four-state reset simulation
   * - S4
     - A fabric reset alone cleared the held write data while the request was still seen by the core, which then wrote a false value into CTRL.
     - medium
     - Held address, data and write flops have no reset and change only while the request and the synchronized acknowledge are both low.
     - reset_fabric

   * - L1
     - Stores to line 0 of one entry merge in consecutive cycles, the first with all byte enables and the second with byte 0 only. With the line flags set by the SRAM write in cycle 2, the second store also counts as the line's first and its mask write clears bytes 1 to 63 of the first.
     - high
     - The line flags change with the table at the end of cycle 1, for a merge as for an allocation.
     - Murphi pipeline model (planted fault), probe_order
   * - L2
     - rst_core_n is low across a single clk_core edge. The hold registers are set for one cycle, the gates reopen while the slices, which register their reset once more, have not yet reset, and old slice state shows at the ports.
     - medium
     - The gates stay shut for one edge after the hold falls.
     - reset_core
   * - L3
     - An AHB access to a core register during a core reset waited three cycles before its ERROR response.
     - low
     - A core-register access while the fabric sees the core in reset is answered with ERROR at once.
     - reset_core
   * - L4
     - The trunk reaches the north slice's pin in about 550 ps and the slice's registers follow 256 ps later, so every tap balances at about 800 ps. A port's delays count from a top register's clock, and OpenSTA gives an input delay's reference clock no credit for the path it shares with the capture clock, so 5% OCV applies to the whole insertion on both sides. The taps are balanced at the slow corner with BUFx2 chains, which run 1.94 times faster at the fast corner while the trunk's wires run 1.4 times faster, so at the fast corner the top's registers lead the slices' by 30 to 56 ps. Port inputs into the slices then miss hold, and the release port's registers have no window between setup and hold.
     - high
     - Partly. A tree of equal branches from the middle of the column reaches every channel through the same stages and wire length, so the slice taps agree within 5 ps before balancing and only the register taps get delay chains (100 buffers, 206 before). Each slice input's port buffer is swapped for a delay cell where hold is short, the clock nets route on M6 and M7, and the reset synchronizers stand mid-column. Open: the release port's registers, whose hold needs about 92 ps of delay at the fast corner while setup leaves about 325 ps at the slow one, so hold repair on their shared input nets breaks setup.
     - clock tree trials of the top (run top-29a79ce); routed top with sign-off, and flat timing and skew on the final netlists (runs top-17311c5, top-c10d64d and signoff-f70d5f8)
   * - L5
     - The slice's M5 straps stood 10.8 um apart to spare the buses' tracks. The 18 nm rails between them, about 46 ohm/um, dropped 1.23% of the supply at the virus power against the slice's 0.5%, worst at the macro clock buffers.
     - high
     - M5 straps 2.7 um apart from half a pitch inside the core, and each macro clock buffer centred on a strap pair.
     - grid trial on the routed slice, 0.26% VDD and 0.24% VSS (run route-29a79ce); slice sign-off 0.498% VDD and 0.542% VSS, worst at a clock buffer whose strap pair stops short of its row (run route-33251ab); 0.261% VDD and 0.241% VSS with each buffer on a row that its pair spans (run route-3d45411)
   * - L6
     - The slice's abstract blocks M1 to M6 over its whole area, so a top net over a slice has only M7, vertically. 510 nets with pins on both sides of a slice crossed it where no layer runs east to west, and global routing of the top overflowed in 14,425 cells over the slices.
     - high
     - The slice abstract leaves M6 open between its supply straps, which it gives as pins, and the top's core M6 straps are kept off the slices while the grid is built.
     - global route trial of the top, total overflow 87,144 (run top-29a79ce); 0 overflow and a clean detailed route in 46 minutes (run top-17311c5)
   * - L7
     - The release sequencer, counters, BIST control and register blocks belong in the strip, but global placement pulled 900 of their registers into the first two channels and the port-buffer columns beside slices 0 to 2, toward the slice ports whose events they count. Their clock buffers, legalized off the slices, drove wires of up to 150 um, so the fabric clock's pins saw 334.7 ps of slew against 60 ps, a BIST result register stood 96 ps from the port registers' mean, and the counters' reset crossed two slices in one cycle (setup -188 ps).
     - high
     - Regions as wide as the slices hold the top's own logic in the strip and each slice's port registers in the channel below it during global placement, and are lifted before legalization. Global placement runs without its timing and routability modes, which diverged with the regions.
     - placement of run signoff-f70d5f8, with each slice's port registers held in the channel below it
   * - L8
     - The top has 1,363 flops, 1,296 of them on the core clock, and four scan chains of its own. With at most 400 flops a chain and one clock a chain, the core flops need four chains and the fabric flops a fifth.
     - medium
     - First fix: chains 192 to 194 took 400 core flops each and chain 195 the 67 fabric flops, and the 96 core flops left over stood at the head of slice 0's 24 chains. That changed nets that the synthesized netlist joins port to pin, so equivalence and rtl failed at u_slice_0's 24 scan inputs, and the fabric chain ended on a port timed on the core clock. Fix: a fifth scan port pair. Chains 192 to 195 take 324 core flops each and chain 196, timed on clk_fabric, the 67 fabric flops.
     - scan stitch and scan shift through the top on the final netlists (run signoff-f70d5f8 for the first fix); equiv, rtl and crossings of the top (run top-6dd6d19)
   * - L9
     - The grid's M5 straps stop at the slices' halo line, 0.54 um from a slice, and the cell rows started on that line. The rail on it got no via to the straps, so the first and last VSS rail of every channel fed its cells only from the port-buffer columns, about 50 um away. A clock buffer on such a rail dropped 3.51% of VSS against the top's 1.9%, while VDD, whose edge rails lay inside the halo, dropped 1.11%.
     - high
     - The cell rows stand 0.81 um from the slices, so every rail with cells lies inside the straps' span.
     - top sign-off IR (run top-c10d64d, with the rails traced in the solver's current file, and run signoff-f70d5f8)
   * - L10
     - After routing, the trunk's south stages ran 20 to 50 ps slower each than the north ones, so the south slices' registers arrived 115 ps after the north ones at the slow corner and skew across the hierarchy read 182.3 ps. The flow's MIN_CLK_ROUTING_LAYER is not read by this flow version, so the trunk's long runs took M5, and the express run shared the west column with the south branches.
     - high
     - The express run stands in the east column, the trunk nets keep a free track on each side, and global routing takes clock nets on M6 and M7 only.
     - skew across the hierarchy at SS and FF, and the trunk's stage delays at sign-off (runs signoff-f70d5f8 and top-6dd6d19)
   * - L11
     - The flow bounded every path from rst_core_n by one shift period, because with test_mode free the pin also reaches every core register through its synchronizer's bypass. That bound also covered the path from the pin to the synchronizer mid-column, which sign-off bounds by one core period, so the flow never repaired it and sign-off found it 228 ps short.
     - high
     - Only the paths through the bypass (core_reset_sync) get the shift period in the flow. The pin's paths to the synchronizers and port gates keep the sign-off bound.
     - top setup at SS (runs signoff-f70d5f8 and top-6dd6d19)
   * - L12
     - The top's rtl check reported 65 registers (u_ahb.address_q and others) whose next states differed from the RTL. The synthesized netlist alone passes the check; the 65 appeared only once the scan stitch rewired u_slice_0's 24 scan inputs. With that point differing, the check no longer paired the AHB state register, which synthesis had recoded to one-hot, nor the release sequencer's done counts, which the memory pass had packed into two 12-bit words, and reported every register that they feed.
     - medium
     - The fifth scan port pair (L8) leaves the slice scan inputs as synthesized, and the check passes. Synthesis keeps recoding and packing, which the check pairs when nothing else differs.
     - rtl check on each stage's database of run signoff-f70d5f8 and on a netlist with only the 24 pins put back; the top's rtl check (run top-6dd6d19)
   * - L13
     - Run route-3d45411 and the clean rebuild of run signoff-f70d5f8 came from one slice flow, but their placements differed by 0.6 um of HPWL and their hold by 10 ps. The placement of run route-3d45411 had been built before the repair margins were set, and the flow's makefile does not see a change of settings, so the later stages ran on the older placement. The placement resize reads the margins too, and inserted two buffers at a scan chain's end in the rebuild, after which legalization moved 13,808 cells.
     - medium
     - The settings' comment says that the margins need the slice placed again. Two builds of one commit give the same database, by content, at every stage through global route.
     - run repro-579911d
   * - L14
     - The top's south scan ports serve chains that start and end in the northern slices. Global placement pulled each port's buffer towards the far end of its net, up to 775 um from its pin, so an output buffer drove the whole wire to its pin over its load limit. The column nets beside them run side by side on M7, where the extraction rules give about 0.28 fF/um for a wire with neighbours at minimum spacing, against 0.147 fF/um in the estimate that repair used, so repair 20% inside the slew limit left 113 pins over it after extraction.
     - medium
     - Each port buffer that stands more than 12 um from its pin moves to it after global placement, and repair buffers the net inside. Slew repair at the top aims at half the limit, setup repair 40 ps above zero.
     - port buffer distances after placement (all within 12.8 um, run signoff-dd154e7); the top's slew and load at sign-off, not yet measured with the fix
   * - L15
     - The clean rebuild of the slice routed to no violation, but its detailed routing took 3 h 5 min against 69 to 82 min before, because four of its late passes kept 21 violations for 10 to 16 minutes each on one thread. They lay in one 7 by 7 um spot of the region table's tag compare, at 63% cell area against 57% over the slice, among XNOR2, OAI22 and OR4 cells, six entry clock gates and their leaf nets.
     - low
     - None yet. The result does not change, only the time of a rebuild; the spot's density is the next thing to lower.
     - detailed route of run signoff-dd154e7
   * - L16
     - The synchronized core reset and BIST mode leave the middle of the column and must reach the hold registers of every slice port and of the strip in one cycle. The flow's repair made each net a chain of about 30 repeaters, which the legalizer put off the slices into the channels and the west port-buffer column, so the net ran back and forth between them on M2 and M3, with up to five repeaters in series at one spot. At the global route's estimate the synchronizer's output took 1,148 ps to u_port_0, 352 ps short.
     - high
     - flow/wcb_top/reset_trunk.tcl gives each net one BUFx12f repeater per channel at the driver's x after global placement, so every hop crosses one slice straight on M7, and keeps the nets between them from the resizer. At placement each hop takes about 90 ps and the path reaches u_port_0 in four hops.
     - the top's setup at the u_port_* and u_core_reset endpoints at global route and sign-off (run top-57004d5)
   * - L17
     - The column nets between the mid-column stage and the south end run about 690 um on M7 beside other column nets at minimum spacing. The extraction rules give such a wire 0.123 fF/um of coupling to each neighbour, about 0.26 fF/um in all against the 0.147 fF/um that repair estimated, so the path from u_column/release_valid_out to u_port_0 spent 457 ps of 912 ps in wire, with 150 to 228 ps of slew at its repeaters, and missed setup by 89.4 ps at sign-off.
     - high
     - Every timed net that crosses a slice keeps a free M7 track on each side (0.096 um, about 0.11 fF/um), as the clock trunk does; M7 admits no width between 0.032 and 0.16 um. 215 nets take the rule. Given after the global route's repair since e498fa3 (798 hops within 300 ps of setup), the rule reached the router after the guides, and the top's first detailed-route pass took 2 h 13 min with 5,577 violations (run top-e498fa3). The hook now gives it to the hops within 50 ps, routes the design again and sizes for setup; on a copy the first pass took 60.3 min and the estimate read +14.9 ps; not yet run in the flow.
     - top setup at SS on the u_column and u_port_0 endpoints: -24.7 ps at worst, from -89.4 ps; u_counters.alloc_event[7] +32.6 ps, from -61.1 ps (run top-42171ee)
   * - L18
     - The mid-column stage stands 690 um from the strip, and its legs to the strip leave no room for logic. The BIST results from u_column pass about 165 ps of combining logic in u_mbist before their registers and miss setup by up to 75.8 ps at 72 endpoints, and the strip's own registers u_mbist.start and u_release.broadcast_valid reach u_column 45.9 and 36.0 ps late. Sizing in the ECO stage gained 2.6 ps. The plan's 600 um for one cycle assumed a top 1,210 um tall, against 1,378 um built.
     - high
     - The BIST results and the release done pulses meet a register in the strip with no logic in front of it (one cycle more to mbist_done and to each acknowledgment). The legs that are wire alone (strip to u_column, u_column to u_port_0) were RVT repeaters: made SLVT on the routed database of run top-42171ee they read +164.5 to +185.2 ps against -24.7 to -45.9 ps, and the ECO stage now makes such threshold-voltage swaps in place, with no new wire, before any repair that reroutes. A global-route estimate at the extracted 0.24 fF/um for M7 was tried and taken back: it read -300 ps at a path that sign-off had at +145.5 ps.
     - top setup at SS on the u_mbist and u_column endpoints (runs top-42171ee, top-e498fa3)
   * - L19
     - The slice's timing views left the slice's own 5% OCV out of their input checks, since write_timing_model ignores derates. At store_valid the fast view held 98.2 ps of hold, the slice's clock and data paths without derates, against 108.7 ps with them, and flat timing of the top read 8 to 15 ps less hold at slice inputs than sign-off through the views.
     - high
     - flow/wcb_slice/views.tcl times each input's setup and hold again with the derates from an ideal edge at the clock port and keeps the larger value. Hold constraints rise by 9.5 to 24.7 ps and setup constraints by 4.8 to 28.4 ps over the three corners. The top must be closed again on the new views.
     - the views of run slice-25c5560 written again; the top of run top-ac1e016 read through them
   * - L20
     - The leg from the mid-column stage to u_port_0 is about 600 um of SLVT repeaters, and its launch clock arrives 129 ps after its capture clock. The ECO stage's whole-design reroute moved it from +10.2 ps to -12.1 ps, and from +5.0 ps to -22.2 ps in a second run, and swaps or sizing cannot recover it.
     - high
     - The release for slices 0 to 3 passes a second register in the strip (wcb_broadcast_stage) at the same latency as the mid-column stage, so its launch clock shares the south branch of the tree with the capturing registers and its longest leg, to u_port_3, is about 500 um. In a trial placement these legs read +324 to +621 ps at SS, and the top meets setup in every mode (+9.7 ps at SS in run top-6eb1727, +16.7 ps in run top-3437e37).
     - top setup at SS on u_port_0 to u_port_3 (runs top-8f6ced9, top-ac1e016; trial at eb08b0f; runs top-6eb1727 and top-3437e37)
   * - L21
     - At a slice's store_valid the setup check that binds is the enable of the ingress clock gate, whose clock arrives 64.2 ps after the slice's clock pin at FF, and the hold check is at the ingress registers, 159.1 ps after it. With 5% OCV on both clock paths from the trunk, the window at the top is short, and hold repair at the top's port gate costs setup that the pin does not have.
     - high
     - The slice's input budgets hold 50 to 60 ps for the variation of the top's clock tree (600 ps at the west inputs, 540 ps at the ready inputs), since the top's input delays count from a register clock about 0.9 ns down its tree whose 5% OCV gets no pessimism removal against the slice pin. store_valid and probe_in_valid may arrive 40 ps before the mean clock and drain_ready and probe_out_ready 30 ps, so the slice repairs their hold on the way to its hold-bound registers, with delay cells of their own where the resizer stalls (flow/hold_cells.tcl), and the top's repair need not spend the clock gates' setup. The slice passes sign-off on these budgets (runs slice-6eb1727 and slice-97de6ce). The top's hold misses of run top-6eb1727 (-15.7 ps at FF, 168 endpoints) lay at data inputs and the release port, which the ECO stage's whole-design reroute took back from its repair; with a hold pass on the rerouted wires the top passes sign-off (hold +1.07 ps at FF, run top-3437e37).
     - top hold at FF and setup at SS on the slices' store_valid, drain_ready and probe_out_ready (run top-ac1e016; runs slice-6eb1727, top-6eb1727, slice-97de6ce and top-3437e37)

3 Clock Plan Review
===================

The new clock plan of the specification, sections 9.2 and 9.3, was given
with the requirements to a reviewer who had no part in it. The following
table lists the faults that were shown, with their failing cases worked
from run signoff-f70d5f8.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan takes the slice's own spread as 60 ps, which is its fast-corner figure. At the slow corner every slice measures 95.0 to 95.7 ps in flat timing, with store_ready 61.9 ps and u_mbist.mismatch_stage[4] 60.3 ps after the slice's mean. That fails 80 ps within a slice, and across the hierarchy 61.9 + 10 (channels) + 14.7 (a register tap left early) + 9.3 (the strip tree's early tail) + 5.8 (routing) = 101.7 ps fails 100 ps.
     - high
     - The slice's clock leaves now hold at most 10 registers within 20 um, and the late registers are to be taken into the body of the slice tree, which gives about 70 ps within a slice and about 77 ps across at the slow corner.
     - flat skew at SS, TT and FF: 68.3 ps within a slice and 53.9 ps across the hierarchy at SS, on the slice of run signoff-dd154e7 (run top-42171ee)
   * - C2
     - Sign-off gives an input delay's reference clock no credit for the path it shares with the capture clock. release_id[6] to u_release.id_queue[1][6] at FF: the reference register arrives at 626.7 ps and the capture register at 720.6 ps, although 65.1 ps of that gap lies on shared cells, and the data's 67.3 ps against 107.2 ps needed gives -39.9 ps. The same inputs have -2.7 to -6.0 ps of setup at SS, so delay for hold breaks setup.
     - high
     - Port paths get their own figure in the plan: 5% of both full insertions, about 85 ps at SS and 60 ps at FF. The release sequencer registers every release input with nothing in front of it and acts on a handshake in the next cycle, which makes L_REL 4 cycles and gives release_ready a rule that counts its own offer (specification, section 7). On the top built from this RTL each register behind a release input gets a delay chain of its own after the clock tree, and hold at sign-off is -9.4 ps at worst at FF, at 7 of the 14 registers, with setup met there (run top-42171ee).
     - top hold and setup at the release_* endpoints; flat timing; the bench's release port checks
   * - C3
     - The plan's 330 ps from the tree root to a channel buffer averages the slow south half and the fast north half of run signoff-f70d5f8. The north half gives about 265 ps, so the insertion is about 850 ps. The hold needs were worked from slow-corner delays alone.
     - low
     - The figures of section 9.3 are corrected to about 265 and 850 ps, with the hold need given for each direction and corner.
     - flat timing, hold at SS and FF on the column paths
   * - C4
     - The register taps are balanced only to within one delay buffer on the early side. post_cts.tcl adds floor(deficit / step) buffers, so a tap 17.3 ps short with a 17.4 ps step gets none, and registers_0 stayed 14.7 ps early.
     - medium
     - The number of buffers is rounded to the nearest, which bounds a tap within half a buffer, about 9 ps, either way.
     - the tap spread (FLW-0925) at the clock tree stage; flat skew
   * - C5
     - Global routing turns the register tree nets that post_cts.tcl marks as signal nets back into clock nets, so with the clock range of M6 and M7 their inner nets route on M6 and M7 only, and the scripts' comments are wrong. No overflow followed in the trial.
     - low
     - The comments say what happens. The inner tree nets are estimated on M7 anyway.
     - global route of the top, overflow and the layers of clknet_0_* (run top-6dd6d19)
