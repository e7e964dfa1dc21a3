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

![Routed slice (run route-6dd6d19), macros in two rows with the logic band between them](doc/images/wcb_slice_routed.png)

The documents in doc/ are the Silene-WCB Specification, with the floorplan
and clocking, the Interface, which gives every port and register, the Design
Review table, and the Integration Notes for the GPU top-level owner.

## Status

The design is **not signed off**. The slice has a SIGNOFF PASS from a
clean rebuild: run signoff-dd154e7 built it from a clean clone with build/
empty, on a machine with no earlier results, and its sign-off figures match
those of run route-6dd6d19 to the last digit. The top's latest sign-off is
run top-42171ee, rebuilt from synthesis at commit 42171ee on the views of
that slice (whose RTL, constraints and flow are unchanged since), and it is
SIGNOFF FAIL on setup, hold and one slew pin. No clean rebuild of both
levels together has been made from the current commit. Figures below come
from those runs, or from the run that the table names. runs/ holds the run
table and the records, and signoff/pending lists every known miss with its
figure.

The slice meets every sign-off check and every margin that a rebuild
needs: setup +10.5 ps at SS, hold +11.4 ps at FF, clock pin slew 46.6 ps,
skew 67.2 ps, port register skew 34.2 ps, worst slew at 90% of its limit,
no router violation, IR 0.299% VDD and 0.273% VSS. Its clock leaves hold at
most 10 registers within 20 um, which removed the gated store-ingress
branch of 118.8 ps of slew. Two clones of one commit placed it byte for
byte alike, and its detailed routing on the new machine took 3 h 5 min,
because one dense spot of the region table's tag compare kept 21
violations through four late passes before it cleared (finding L15).

Run top-42171ee is the first top on the release sequencer that registers
every release input with nothing in front of it (finding C2, L_REL 4). The
netlist-reading checks pass on it: equivalence, rtl, structure, crossings,
gatesim, power, IR and parasitics, together with placement, grid, routing,
LVS, corners, macros, bench, coverage and mutants, and the own layout, top
scan and four-state reset checks, the final-netlist simulation (16 runs,
368 of 368 releases acknowledged in order, probe latency 3 cycles, BIST
passes), and flat skew: 68.3 ps within a slice and 53.9 ps across the
hierarchy at SS. DRC finds no marker. It fails setup at -75.8 ps at SS on
the legs between the mid-column stage and the strip (finding L18), hold at
-9.4 ps at FF at seven release registers and u_slice_0/probe_in_valid, and
slew at one pin on the BIST mode repeater chain.

Commit 12d78ed and the ones after it answer those misses, and have not
reached sign-off. The BIST results and the release done pulses now meet a
register in the strip with no logic in front of it (one cycle more to
mbist_done and to each acknowledgment; bench, coverage, mutants and model
tests pass). Each channel's reset and BIST mode sinks hang from a buffer
of their own. The release-port and slice-input delay cells aim at 14 ps of
hold at the clock tree's estimate. The column nets' spacing rule is given
after the global route's repair, which could not undo a buffer on a net
with a rule (ODB-0445). The ECO stage first tries threshold-voltage swaps
in place, in a session of its own: on the routed top of run top-42171ee,
SLVT on the wire-only column legs read +164.5 to +185.2 ps against -24.7
to -45.9 ps, and RVT on the hold paths took hold from -9.9 to +2.4 ps.
Run top-e498fa3, the top rebuilt on these commits, reached global route
with no overflow, setup +27.2 ps and hold -11.3 ps at the route's estimate
(run top-42171ee: -35.2 and -12.0 ps). Its detailed routing was stopped in
the second pass: the column nets' spacing rule had reached 798 nets after
the guides were written, and the first pass took 2 h 13 min with 5,577
violations. On a copy, with the rule on the 275 hops within 50 ps of their
setup and the design routed again with it, the global route had no
overflow and detailed routing ran about twice as fast, but the second
global route took the estimate's setup from +21.9 to -138.9 ps on the
column's BIST result and counter event registers, and sizing alone took
it back to +14.9 ps. The global route's last hook now makes those three
steps. The slice's sign-off was run again at 12d78ed, since its
configuration reads the top's RTL, and passes (28 checks).

Run top-7541334 took the top of run top-e498fa3 on from its clock tree
with that hook in the flow. The global route had no overflow, 275 column
nets kept the spacing rule, and the estimate read setup -18.6 ps at
u_port_0/slice_release_valid (a wire-only leg, which the ECO stage's swaps
address), hold -10.8 ps at u_release.id_q[1] and one slew pin, the BIST
mode hop to channel 0, whose sink buffer had been placed at its one sink
40 um west of the repeaters (346 ps). Commit 5b7f3c6 puts each sink buffer
at its hop's end in the channel (83 to 103 ps in a placement trial), and
is not yet routed. Detailed routing ran its first pass in 56.2 min with
5,039 violations and its second in 99.2 min with 733, then kept 8 M1
violations from its sixth pass to its 21st and was stopped, so the run has
no ECO stage or sign-off (record runs/top-7541334.rst). Each of the 8 lay
where two cells overlapped: the hook's sizing grew cells in place with no
legal placement after it (54 overlaps). Commit 68083ec legalizes after the
sizing; on this run's database that moved cells by 1.9 um at most and left
the estimate's setup and hold unchanged. A trial of both fixes to the
global route (trial-5b7f3c6, placed on 3 threads, not routed) passes
check_placement, has no slew or capacitance miss (sink buffer inputs 88.0
to 115.9 ps) and no overflow, and reads setup -64.3 ps on a wire-only BIST
result leg and hold -5.1 ps at the estimate.

The repair after detailed routing is a stage of its own, flow/eco.tcl,
which make runs at both levels between detailed routing and the final
stages (top-eco and slice-eco). It reads the extracted wires for each
corner after a global-route estimate, and the constraints once the wires
are in, and its timer then gave the top's sign-off setup exactly. A
database that meets every margin goes on unchanged: the slice of run
signoff-dd154e7 read setup +10.5 ps and hold +11.4 ps there and was not
repaired. On the routed top of run top-57004d5 it closed hold with 388
buffers (+8.0 ps estimated) and left setup at -51.5 ps at one endpoint by
sizing; it then routes the whole design again from its guides, since a
fresh session with only the changed nets' wires removed ran away on the
slice. After that reroute (0 violations) its timer gave setup -61.8 ps and
hold -17.8 ps, better than without it but not closed, and sign-off has not
run on that result. The repair now starts from the database that the
swaps wrote, in a session of its own: on the routed top of run
top-42171ee, 261 swaps took hold from -9.9 to +1.6 ps, and the repair then
needed 8 hold buffers where it had needed 63.

RTL freeze is declared, with the slice outline of 90.450 by 157.140 um in
the locked limits. Since the freeze the RTL changed once: the top's scan
ports grew from 196 to 197 pairs, because equivalence and rtl failed at
slice 0's scan inputs (run signoff-f70d5f8).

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
| Testbench runs | all pass | 12 of 12 at both levels, gate-level items pass at both levels | route-6dd6d19, top-6dd6d19 |
| Mutants, slice | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | route-6dd6d19, signoff-dd154e7 |
| Mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | top-6dd6d19 |
| Coverage, slice | at least 90% lines and branches | 100% and 100% | route-6dd6d19, signoff-dd154e7 |
| Coverage, top | at least 90% lines and branches | 99.7% and 99.6% | top-6dd6d19 |
| Slice cells at ENTRIES = 30 (estimate 26,000) | nearest 26,000 placed | 25,944 placed, 32,977 routed with the tree and hold buffers | place-ab2e81e, route-6dd6d19 |
| Top cells (estimate 12,000) | estimate | 28,319 placed and routed | top-42171ee |
| Slice utilization | 53% | 51.3% placed, 57.3% routed | place-ab2e81e, route-6dd6d19 |
| Channels between slices | at most 12 um | 11.34 um | top-6dd6d19 |
| SLVT share | at most 32% a level | slice 8.5% (signoff-f70d5f8), top 10.8% (routed) | top-6dd6d19 |
| Slice setup, all modes | no negative slack, +10 ps margin | +10.5 ps at SS | route-6dd6d19, signoff-dd154e7 |
| Slice hold, all modes | no negative slack, +6 ps margin | +11.4 ps at FF | route-6dd6d19, signoff-dd154e7 |
| Slice clock pin slew | at most 60 ps at TT | 46.6 ps | route-6dd6d19, signoff-dd154e7 |
| Slice port register skew | within 46.9 ps of the mean | 34.2 ps | route-6dd6d19, signoff-dd154e7 |
| Skew within a slice | at most 80 ps | 67.2 ps alone; 68.3 ps at SS, 53.1 ps at TT and 43.9 ps at FF in the flat top | route-6dd6d19, top-42171ee |
| Skew across the hierarchy | at most 100 ps | 53.9 ps at SS, 37.5 ps at TT, 37.3 ps at FF (flat, extracted) | top-42171ee |
| Slice slew | at most 0.32 ns | 0.2886 ns worst | route-6dd6d19, signoff-dd154e7 |
| Slice router violations at sign-off | none | 0 | route-6dd6d19, signoff-dd154e7 |
| Slice power, virus run | estimate | 36.58 mW, of which macros 14.4 mW (12.6 specified, 1.8 of switching on their read data) | route-6dd6d19, signoff-dd154e7 |
| Static IR drop, slice share | at most 0.5% per rail | 0.299% VDD, 0.273% VSS | route-6dd6d19, signoff-dd154e7 |
| Static IR drop, top share | at most 1.9% per rail | 1.34% VDD, 1.26% VSS | top-42171ee |
| Static IR, both levels at 1.25 times the virus power | at most 3% per rail | 2.05% VDD, 1.92% VSS (sums of the shares of runs signoff-dd154e7 and top-42171ee, times 1.25; scripts/ir_report.py not run on them) | top-42171ee |
| Power, virus run, whole design | estimate 290 mW | 312.8 mW | top-42171ee |
| Top setup, sign-off | no negative slack, +10 ps margin | -75.8 ps at SS, 79 endpoints (mid-column stage to the strip, L18); u_column to u_port_0 -24.7 ps | top-42171ee |
| Top hold, sign-off | no negative slack, +6 ps margin | -9.4 ps at FF, 8 endpoints (release registers, u_slice_0/probe_in_valid), in func, shift and bist | top-42171ee |
| Top port register skew | within 46.9 ps of the mean | 11.8 ps (clock skew 18.5 ps, clock pin slew 40.4 ps) | top-42171ee |
| Flat timing, final netlists | no negative slack | setup -75.8 ps at SS, hold -7.2 ps at FF | top-42171ee |
| DRC and LVS | clean | pass at both levels (top: 0 markers in 304 windows) | route-6dd6d19, top-42171ee |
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
- Constraints of both levels in the modes func, shift and bist. Every
  exception inside one clock names its proof (SymbiYosys, `make
  formal-exceptions`) or a bench assertion (tb/wcb_exception_checks.sv).
- The slice: SIGNOFF PASS with every margin (run route-6dd6d19).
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
  stage in it, and its sign-off.
- The top's setup on the legs between the mid-column stage and the strip
  (-75.8 ps at SS, 79 endpoints, finding L18, run top-42171ee). The RTL
  change and the ECO stage's threshold-voltage swaps address it; run
  top-7541334 reads -18.6 ps at its global route's estimate, on a
  wire-only leg, and has no sign-off yet.
- The top's hold at the release registers and u_slice_0/probe_in_valid
  (-9.4 ps at FF, 8 endpoints, run top-42171ee); -10.8 ps at the global
  route's estimate of run top-7541334.
- Detailed routing of the top, which took 3 h 5 min in run top-42171ee;
  in run top-7541334, with the spacing rule in the guides, its first two
  passes took 2 h 35 min and 8 violations at overlapping cells stayed
  from the sixth pass on (legalization added in 68083ec, not yet routed).
- One slew pin on the BIST mode repeater chain (u_port_0/_098_/A,
  0.3965 ns against 0.32 ns, run top-42171ee; 346 ps at the global
  route's estimate of run top-7541334 on the new sink buffer, which stood
  at its sink); each sink buffer now stands at its hop's end (5b7f3c6;
  88.0 to 115.9 ps at the global route of trial-5b7f3c6), not yet routed.
- The top's levels check, which needs a top signed off at a commit whose
  slice report matches it (the slice passes again at 12d78ed).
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
- Macro power counts 14.4 mW against the 12.6 mW of R8: the Liberty copy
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
