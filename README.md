# Silene-WCB

Silene-WCB is the L2 release engine and write coalescing buffer of an
integrated GPU. Eight slices, one per L2 bank, sit between the GPU crossbar
on the west and the L2 banks on the east. Each slice gathers 64-byte stores
into 256-byte regions held in nine 128x64 SRAM macros, drains them to its
bank as four 64-byte beats, and holds read probes that hit a pending region.
The top holds the release sequencer, which broadcasts releases to every
slice and acknowledges them in order, 24 event counters, an AHB-Lite
register block on the fabric clock, memory BIST control and the port gates.
The design is built in ASAP7 with OpenROAD-flow-scripts, with the core clock
at 1.067 GHz (0.937 ns). The slice `wcb_slice` is a hardened partition
placed eight times in the top `wcb_top`.

![Routed slice (run slice-25c5560), macros in two rows with the logic band between them](doc/images/wcb_slice_routed.png)

The documents in doc/ are the Silene-WCB Specification, with the floorplan
and clocking, the Interface, which gives every port and register, the Design
Review table, and the Integration Notes for the GPU top-level owner.

## Status

The design is **not signed off**. Figures below come from the runs that
the table names; runs/ holds the run table and a record of each run that
decided something, and signoff/pending lists every known miss with its
figure.

Since the last top layout the RTL, constraints and configuration changed
at both levels to mend the defects below. Each of the four RTL mends has
a bench check that fails on the RTL before it.

- Slice: the age matrix ranks the entry allocated in the previous cycle
  younger than every other, so the drain takes the oldest entry first
  also in the cycle after an allocation.
- Top: after a one-cycle core reset or BIST entry, the slice port and the
  release sequencer drop the done and event pulses of the lost state, so
  no lost release is acknowledged and OCC reads the valid entries.
- Top: while rst_fabric_n holds the fabric in reset, every AHB access gets
  HREADYOUT 1 and OKAY with no effect (Interface, section 8.2 gives the
  edges).
- Top: after a core reset the core side of the register crossing executes
  only a request that it has seen low, so no request runs twice and the
  read data toward the fabric changes at most once per request.
- The top's shift constraints leave scan_en free, so sign-off times it at
  the shift clock; the hand-off SDC of each level and mode is written from
  the final database with every budget as a number and read back in a
  plain OpenSTA session; power, IR and the hand-off activity count only
  the virus window of the workload run.

The slice has a SIGNOFF PASS at commit 25c5560 (run slice-25c5560, built
from synthesis in a clone with build/ empty; record
runs/slice-6ff9538.rst): setup +18.0 ps at SS, hold +10.7 ps at FF, clock
skew 65.5 ps, port register skew 39.7 ps, worst slew at 93% of its limit,
no router violation, IR 0.32% VDD and 0.33% VSS, and 38.26 mW over the
virus window. The floorplan now takes the frozen outline by default, and
the clock tree's buffers in the rows between macros stand on strap pairs,
which cleared a VSS drop of 0.533% at the end of a channel's rail stub.

No top has been signed off at the current RTL. Run top-25c5560 placed
and globally routed the top at commit 25c5560 on the views of the
signed-off slice, with 12 threads, in 47 min: no overflow, check_placement
passes, no slew, capacitance or fanout miss, and at the estimate setup
-5.1 ps at one endpoint (u_port_0/slice_release_scope[1], the wire-only leg
from the mid-column stage) and hold -13.2 ps at 7 endpoints
(u_slice_0/probe_in_addr[22] and the slices' store_valid inputs). It has
not been routed.

The latest top sign-off is run top-42171ee, at an older RTL: SIGNOFF FAIL
on setup (-75.8 ps at SS on the legs between the mid-column stage and the
strip, finding L18), hold (-9.4 ps at FF at the release registers) and
one slew pin. The changes made since for those misses (strip registers for
the BIST results and release done pulses, sink buffers at each hop's end,
the column nets' spacing rule in the global route's hook with legalization
after its sizing, threshold-voltage swaps in the ECO stage) are all in run
top-25c5560. Detailed routing of the top took 2.5 to 4 h on 12 threads in
the earlier runs, on a slower machine, and the ECO stage's reroute about
2 h more.

The repair after detailed routing is a stage of its own, flow/eco.tcl,
which make runs at both levels between detailed routing and the final
stages (top-eco and slice-eco). It reads the extracted wires for each
corner after a global-route estimate, and its timer gave the top's
sign-off setup exactly. It first swaps threshold voltages in place; a
database that then meets every margin goes on with no new wire, as the
slice does. Otherwise it repairs hold and setup with buffers and sizing
and routes the whole design again from its guides (a reroute of only the
changed nets was no faster on the top); that path has not run to its end
on any top.

RTL freeze is declared, with the slice outline of 90.450 by 157.140 um in
the locked limits. Since the freeze the RTL changed for the top's scan
ports, which grew from 196 to 197 pairs because equivalence and rtl failed
at slice 0's scan inputs (run signoff-f70d5f8), and for the four mends
above; no port changed with them.

![Strip, first channel and slice 0 of the routed top (run signoff-f70d5f8)](doc/images/wcb_top_strip.png)

The whole routed top of run top-6dd6d19, the column of slices with the strip at the south end and the channels between them, is doc/images/wcb_top_routed.png.

The targets of the requirements are held against measured results in the
following table. Figures from sign-off are at the corners that it names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store rate, lowest slice | at least 98% | 100% | route-6dd6d19, top-6dd6d19 (sign-off bench, workload) |
| Drain rate, lowest slice | at least 98% | 100% | route-6dd6d19, top-6dd6d19 |
| Probe latency without contention | at most 4 cycles | 3 cycles, also on the final netlists of both levels | route-6dd6d19, top-6dd6d19 (final-netlist simulation) |
| Release acknowledgment in order, final netlists | every release | 368 of 368 in the workload (L_REL 4), 36 to 39 in release_order | top-42171ee (final-netlist simulation) |
| Memory BIST, final netlists | passes on all 72 macros, finds the planted faults | passes, faults found | top-42171ee (final-netlist simulation, 16 runs) |
| Testbench runs | all pass | 12 of 12 at both levels, with the checks of the four RTL mends; gate-level items pass on the slice | slice-25c5560 (sign-off bench and gatesim), CI at 25c5560 (top bench) |
| Mutants, slice | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | slice-25c5560 |
| Mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | CI at 25c5560 |
| Coverage, slice | at least 90% lines and branches | 100% and 100% | slice-25c5560 |
| Coverage, top | at least 90% lines and branches | 99.7% and 99.6% | CI at 25c5560 |
| Slice cells at ENTRIES = 30 (estimate 26,000) | nearest 26,000 placed | 25,411 synthesized, 33,745 routed with the tree and hold buffers (25,944 placed at the RTL before the age matrix mend, place-ab2e81e) | slice-25c5560 |
| Top cells (estimate 12,000) | estimate | 28,319 placed and routed | top-42171ee |
| Slice utilization | 53% | 52% placed, 57.8% routed, in the frozen outline | slice-25c5560 |
| Channels between slices | at most 12 um | 11.34 um | top-6dd6d19 |
| SLVT share | at most 32% a level | slice 8.5% (signoff-f70d5f8), top 10.8% (routed) | top-6dd6d19 |
| Slice setup, all modes | no negative slack, +10 ps margin | +18.0 ps at SS | slice-25c5560 |
| Slice hold, all modes | no negative slack, +6 ps margin | +10.7 ps at FF | slice-25c5560 |
| Slice clock pin slew | at most 60 ps at TT | 42.3 ps | slice-25c5560 |
| Slice port register skew | within 46.9 ps of the mean | 39.7 ps | slice-25c5560 |
| Skew within a slice | at most 80 ps | 65.5 ps alone (slice-25c5560); 68.3 ps at SS, 53.1 ps at TT and 43.9 ps at FF in the flat top of top-42171ee | slice-25c5560, top-42171ee |
| Skew across the hierarchy | at most 100 ps | 53.9 ps at SS, 37.5 ps at TT, 37.3 ps at FF (flat, extracted) | top-42171ee |
| Slice slew | at most 0.32 ns | 0.2962 ns worst | slice-25c5560 |
| Slice router violations at sign-off | none | 0 | slice-25c5560 |
| Slice power, virus window | estimate | 38.26 mW, of which macros 14.58 mW (12.6 specified, the rest switching on their read data) | slice-25c5560 |
| Static IR drop, slice share | at most 0.5% per rail | 0.32% VDD, 0.33% VSS, over the virus window | slice-25c5560 |
| Static IR drop, top share | at most 1.9% per rail | 1.34% VDD, 1.26% VSS, over the whole workload run (the virus window not yet measured at the top) | top-42171ee |
| Static IR, both levels at 1.25 times the virus power | at most 3% per rail | not measured over the virus window; 2.05% VDD, 1.92% VSS over the whole run (sums of the shares of runs signoff-dd154e7 and top-42171ee, times 1.25; scripts/ir_report.py not run on them) | top-42171ee |
| Power, virus run, whole design | estimate 290 mW | 312.8 mW over the whole workload run | top-42171ee |
| Top setup, sign-off | no negative slack, +10 ps margin | -75.8 ps at SS, 79 endpoints (mid-column stage to the strip, L18); u_column to u_port_0 -24.7 ps | top-42171ee |
| Top hold, sign-off | no negative slack, +6 ps margin | -9.4 ps at FF, 8 endpoints (release registers, u_slice_0/probe_in_valid), in func, shift and bist | top-42171ee |
| Top port register skew | within 46.9 ps of the mean | 11.8 ps (clock skew 18.5 ps, clock pin slew 40.4 ps) | top-42171ee |
| Flat timing, final netlists | no negative slack | setup -75.8 ps at SS, hold -7.2 ps at FF | top-42171ee |
| DRC and LVS | clean | pass at both levels (top: 0 markers in 304 windows) | slice-25c5560, top-42171ee |
| Scan shift through the top | every chain shifts, at most 400 flops | 197 chains pass, 58,011 flops, longest 328 | top-42171ee |
| Four-state reset, final netlists | no control output unknown | pass, 448 cycles, at both levels | top-42171ee |

![Global-route congestion of the slice (run route-3d45411)](doc/images/wcb_slice_congestion.png)

The static drop maps of both rails, drawn by scripts/ir_map.py from sign-off's voltage files, are in doc/images: the slice's from run route-6dd6d19 (wcb_slice_vdd_ir.png, wcb_slice_vss_ir.png) and the top's from run signoff-f70d5f8, with the bumps and slice outlines (wcb_top_vdd_ir.png, wcb_top_vss_ir.png).

Closed and open items are listed below.

Closed:

- Specification, interface, integration notes and review table in doc/,
  with the top's clock plan (specification, section 9.3) and its review,
  findings C1 to C5.
- Murphi models of the ordering rules, both passing, with 14 planted faults
  found (run murphi-0e82362).
- Python reference model with directed tests of the review findings.
- RTL of both levels at full size, and the self-checking testbench, whose
  twelve runs pass at both levels. RTL freeze.
- Bench checks of a one-cycle core reset or BIST entry around a release's
  last beat, of AHB accesses while rst_fabric_n is low, of the drain's age
  order across an allocation, and of register accesses under a one-edge
  core reset, each seen to fail on the RTL before its mend.
- Constraints of both levels in the modes func, shift and bist. Every
  exception inside one clock names its proof (SymbiYosys, `make
  formal-exceptions`) or a bench assertion (tb/wcb_exception_checks.sv).
- The slice: SIGNOFF PASS with every margin at 25c5560 (run
  slice-25c5560), with power and IR over the virus window.
- Hand-off SDC written from the final database, with every budget as a
  number, and read alone in a plain OpenSTA session (`make handoff-sdc
  handoff-sdc-check`, self-test in CI); run on the slice of run
  slice-6ff9538, not yet on a top.
- The top's equivalence, rtl, crossings, clocks and constrained checks, its
  five scan chains, and skew across the hierarchy within 100 ps at every
  corner (run top-6dd6d19).
- The IR report and maps of both levels (`make ir-report ir-maps`), the
  final-netlist simulation (`make check-final-sim`), the cell census and
  the hand-off manifest, each seen to fail on a bad input.
- Own checks of SLVT share, channel widths, pin sides, scan chains, the
  four-state reset and flat timing, each seen to fail on a planted fault.

Open:

- A clean rebuild of both levels from one commit, with the top's ECO
  stage in it, and its sign-off. No top at the current RTL has reached
  detailed routing (run top-25c5560 reached its global route).
- The top's scan_en is now timed in shift; on a routed top it is not yet
  measured (on the floorplanned top with ideal clocks its worst setup
  slack is +2,930.6 ps over 1,475 endpoints).
- Power and IR of the top over the virus window, and the sum of both
  levels' drops at 1.25 times the virus power from that window.
- A core reset too short for the fabric side to see, whose edge catches
  an AHB read before the core has served it, ends with OKAY and undefined
  read data (13 of 261 one-edge offsets in a simulation of the register
  block), and a write that reaches the core after such a reset can take
  effect while the fabric side answers ERROR. The Interface, section 8.1,
  states both.
- The top's setup on the legs between the mid-column stage and the strip
  (-75.8 ps at SS, 79 endpoints, finding L18, run top-42171ee). The RTL
  change and the ECO stage's threshold-voltage swaps address it; run
  top-7541334 reads -18.6 ps at its global route's estimate, on a
  wire-only leg, and run top-25c5560, at the current RTL, -5.1 ps on the
  leg from the mid-column stage to u_port_0; neither has a sign-off.
- The top's hold at the release registers and u_slice_0/probe_in_valid
  (-9.4 ps at FF, 8 endpoints, run top-42171ee); -10.8 ps at the global
  route's estimate of run top-7541334 and -13.2 ps at u_slice_0/probe_in_addr[22]
  in that of run top-25c5560.
- Detailed routing of the top, which took 3 h 5 min in run top-42171ee;
  in run top-7541334, with the spacing rule in the guides, its first two
  passes took 2 h 35 min and 8 violations at overlapping cells stayed
  from the sixth pass on (legalization added in 68083ec, not yet routed).
- One slew pin on the BIST mode repeater chain (u_port_0/_098_/A,
  0.3965 ns against 0.32 ns, run top-42171ee; 346 ps at the global
  route's estimate of run top-7541334 on the new sink buffer, which stood
  at its sink); each sink buffer now stands at its hop's end (5b7f3c6;
  88.0 to 115.9 ps at the global route of trial-5b7f3c6, and no slew miss
  at that of run top-25c5560), not yet routed.
- The top's levels check, which needs a top signed off at a commit whose
  slice report matches it (the slice passes at 25c5560).
- The ECO stage's repair after the swaps reroutes the whole design (about
  two hours on the top) and has not run to its end on any top. A reroute
  of only the touched nets in a fresh session was no faster on the top
  (20% of the first pass in 62 min on 3 threads, run top-7541334's
  record), since the router visits every region in its first pass.
- The bench's random run moves test_mode under traffic, so the assertion
  test_mode_moves_on_quiet_ports (tb/wcb_test_mode_checks.sv) fails there
  and is kept out of the bench; the flow's false path from test_mode rests
  on the proofs alone.
- The rtl check, given one differing point, reported 65 registers of the
  top as differing that were proved equal once the point was mended (the
  AHB state machine recoded to one-hot and the done counts packed by the
  memory pass had no partner); it passes now, and synthesis keeps those
  structures as they were.
- Macro power counts 14.58 mW against the 12.6 mW of R8: the Liberty copy
  gives no macro power of its own, and the rest is the switching of the
  nets that the macros drive.
- Mutant survivors. The slice's wcb_mbist.sv line 57 (bit 2 of the element
  stuck at 0 in the write pattern) changes the pattern only in the read-only
  element, whose write data is never written, so no test can show it. Two
  survivors of the top have no input within the runs' length that shows
  them: the BIST settle counter of wcb_mbist_control.sv and the borrow
  across the halves of the OCC counter in wcb_counter.sv.
- The top's cell count, about twice the estimate of 12,000 (R12).

## Running

The tools are the ones installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, Rumur for `make model`, and
`signoff`, the sign-off command, which the project needs for every check of
the design. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff --only lock,design,bench,coverage,mutants` at both levels, slice synthesis to global and detailed placement, `signoff --early` at both levels, the floorplan and scan check, the exception proofs and the self-tests of the own scripts |
| `make model` | the Murphi models and their planted-fault self-test (outside CI, about 7 minutes) |
| `make slice-place`, `make top-place` | each level through placement, a database after every stage under build/ |
| `make slice-final`, `make top-final` | each level to GDS |
| `make slice-views` | the slice's LEF, timing views at three corners, GDS and netlist for the top |
| `make signoff` | every level from the checkout to GDS, `signoff run` at each level and the own checks, with a summary that fails if any did |
| `make` | the hand-off views of both levels in build/handoff |
| `make slice-pictures` | the layout and congestion pictures of doc/images |
| `make top-ir` | the early static IR analysis of the floorplanned top |
| `make check-reset-x`, `make check-scan` | the four-state reset simulation and the scan shift simulation |
| `make check-final-sim` | the final-netlist simulation of the whole design (workload, release order, BIST) |
| `make ir-report`, `make ir-maps` | the IR report of both levels and the drop maps, from sign-off's output |
| `make formal-exceptions` | the proofs behind the timing exceptions, each with a mutant that must fail |

`.ci/run` installs pytest when it is missing and runs `make ci`.
build/ holds every generated file and is never committed.
