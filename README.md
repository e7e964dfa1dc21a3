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

The block is **not signed off** and not released. The exit criterion is
one clean rebuild of both levels from a checkout with `make signoff`, and
no such rebuild has passed. At commit 0ca4868 it stopped in the top's ECO
stage, so the top got no sign-off from make (run rebuild-0ca4868, record
runs/rebuild-0ca4868.rst); commit 61e3fc6 mends the cause found. The
clean rebuild at 61e3fc6 (run rebuild-61e3fc6) gave the slice a SIGNOFF
PASS with the figures of run slice-97de6ce (setup +15.5 ps, hold +10.3 ps,
skew 60.4 ps) and has not reached the top's sign-off; on its build
machine the slice's detailed route alone took 2 h 6 min.
Both levels pass sign-off and the project's own checks on the runs below,
slice-97de6ce and top-3437e37, which were made stage by stage from the
databases of earlier runs; runs/signoff.csv records their figures, of
which the clean rebuild has reproduced the slice's and not yet the top's.
runs/ holds the run table and a record of each run that decided
something, and signoff/pending lists every known miss with its figure.

Both levels have been laid out at the current RTL, which carries five
mends, each with a bench check that fails on the RTL before it. The slice's
age matrix ranks the entry allocated in the previous cycle younger than
every other. After a one-cycle core reset or BIST entry the top drops the
done and event pulses of the lost state. While rst_fabric_n holds the
fabric in reset every AHB access gets HREADYOUT 1 and OKAY. The core side
of the register crossing marks a request served when it executes it and
keeps the mark through a core reset, so a request is neither repeated nor
dropped and a read caught by a one-edge core reset returns its register's
value. The top's shift constraints leave scan_en free, so sign-off times
it at the shift clock.

The slice has a SIGNOFF PASS at commit 97de6ce (run slice-97de6ce, record
runs/slice-97de6ce.rst): setup +15.5 ps at SS, hold +10.3 ps at FF, clock
skew 60.4 ps, clock pin slew 59.66 ps at TT, port register skew 32.7 ps, no
router violation, IR 0.35% VDD and 0.27% VSS, and 38.53 mW over the virus
window. It is the routed slice of run slice-6eb1727 with the ECO stage's
skew step, which gave two clock tree buffers above the late branch their
SLVT cells (skew 82.1 ps before). Its input budgets carry the variation of
the top's clock tree (600 ps at the west inputs, 540 ps at the ready
inputs), and its handshake inputs may arrive 30 to 40 ps early, so that
the slice repairs their hold itself (finding L21).

The top has a SIGNOFF PASS (run top-3437e37, record runs/top-3437e37.rst,
28 passed): setup +16.7 ps at SS in every mode, hold +1.07 ps at FF, scan_en
+2.30 ns in shift, DRC 0 violations, LVS, equivalence, crossings, gatesim,
power 329.3 mW over the virus window, and IR 1.55% VDD and 1.36% VSS against
the top's 1.9% share; both levels read 2.38% and 2.04% at 1.25 times the
virus power against 3%. The release for slices 0 to 3 comes from a second
strip register (finding L20). The run is the ECO stage of commit 3437e37
on the routed database of run top-6eb1727 with the views of run
slice-97de6ce: the hold repair keeps a 25 ps setup margin, and after the
whole-design reroute, which moved hold by 20 ps again, pins short of hold
get delay cells of their own and only their nets are routed again. The
last step of commit 237d2f2 then gave the clock taps of slices 0 to 3
their SLVT cells for hold. The own checks pass on the final netlists of
both levels: flat timing (setup +1.5 ps, hold +4.7 ps), clock skew (60.4 ps
within a slice and 65.8 ps across the hierarchy at SS), SLVT share,
channels, pin sides, scan shift (197 chains), four-state reset and the
final-netlist simulation (342 of 342 releases in order, probe latency 3
cycles, BIST faults found in all 72 macros).

The place, clock tree and global route of the top read views of the slice
from before its ECO reroute. The top's hold stands 4.9 ps inside the
project's 6 ps margin (flat timing 1.3 ps inside it).

RTL freeze is declared, with the slice outline of 90.450 by 157.140 um in
the locked limits. Since the freeze the RTL changed for the top's scan
ports, which grew from 196 to 197 pairs because equivalence and rtl failed
at slice 0's scan inputs (run signoff-f70d5f8), and for the five mends
above; no port changed with them.

![Strip, first channel and slice 0 of the routed top (run top-3437e37)](doc/images/wcb_top_strip.png)

The whole routed top of run top-3437e37, the column of slices with the strip at the south end and the channels between them, is doc/images/wcb_top_routed.png.

The targets of the requirements are held against measured results in the
following table. Figures from sign-off are at the corners that it names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store rate, lowest slice | at least 98% | 100% | slice-97de6ce, top-3437e37 (sign-off bench, workload) |
| Drain rate, lowest slice | at least 98% | 100% | slice-97de6ce, top-3437e37 |
| Probe latency without contention | at most 4 cycles | 3 cycles, also on the final netlists of both levels | route-6dd6d19, top-3437e37 (final-netlist simulation) |
| Release acknowledgment in order, final netlists | every release | 342 of 342 in the workload, 36 to 37 in release_order | top-3437e37 (final-netlist simulation) |
| Memory BIST, final netlists | passes on all 72 macros, finds the planted faults | passes, faults found | top-3437e37 (final-netlist simulation, 16 runs) |
| Testbench runs | all pass | 12 of 12 at both levels, with the checks of the five RTL mends; gate-level items pass at both levels | slice-97de6ce, top-3437e37 (sign-off bench and gatesim) |
| Mutants, slice | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | slice-97de6ce |
| Mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | top-3437e37 |
| Coverage, slice | at least 90% lines and branches | 100% and 100% | slice-97de6ce |
| Coverage, top | at least 90% lines and branches | 99.7% and 99.6% | top-3437e37 |
| Slice cells at ENTRIES = 30 (estimate 26,000) | nearest 26,000 placed | 25,411 synthesized, 33,813 routed with the tree and hold buffers (25,944 placed at the RTL before the age matrix mend, place-ab2e81e) | slice-97de6ce |
| Top cells (estimate 12,000) | estimate | 26,566 placed and routed, of which 11,383 port buffers and 3,132 hold buffers | top-3437e37 |
| Slice utilization | 53% | 57.9% routed, in the frozen outline | slice-97de6ce |
| Channels between slices | at most 12 um | 11.34 um | top-3437e37 |
| SLVT share | at most 32% a level | slice 8.9%, top 12.1% (routed) | slice-97de6ce, top-3437e37 |
| Slice setup, all modes | no negative slack, +10 ps margin | +15.5 ps at SS | slice-97de6ce |
| Slice hold, all modes | no negative slack, +6 ps margin | +10.3 ps at FF | slice-97de6ce |
| Slice clock pin slew | at most 60 ps at TT | 59.66 ps | slice-97de6ce |
| Slice port register skew | within 46.9 ps of the mean | 32.7 ps | slice-97de6ce |
| Skew within a slice | at most 80 ps | 60.4 ps at SS, 47.7 ps at TT and 41.2 ps at FF in the flat top (sign-off of the slice alone: 60.4 ps) | top-3437e37, slice-97de6ce |
| Skew across the hierarchy | at most 100 ps | 65.8 ps at SS, 44.7 ps at TT, 44.6 ps at FF (flat, extracted) | top-3437e37 |
| Slice slew | at most 0.32 ns | 0.2846 ns worst | slice-97de6ce |
| Slice router violations at sign-off | none | 0 | slice-97de6ce |
| Slice power, virus window | estimate | 38.53 mW, of which macros 14.65 mW (12.6 specified, the rest switching on their read data) | slice-97de6ce |
| Static IR drop, slice share | at most 0.5% per rail | 0.35% VDD, 0.27% VSS, over the virus window | slice-97de6ce |
| Static IR drop, top share | at most 1.9% per rail | 1.55% VDD, 1.36% VSS, over the virus window | top-3437e37 |
| Static IR, both levels at 1.25 times the virus power | at most 3% per rail | 2.38% VDD and 2.04% VSS (slice 0.35% and 0.27%, top 1.55% and 1.36%, times 1.25; scripts/ir_report.py, runs/ir-top-3437e37.rst) | slice-97de6ce, top-3437e37 |
| Power, virus run, whole design | estimate 290 mW | 329.3 mW over the virus window, each slice at 38.53 mW | top-3437e37 |
| Top setup, sign-off | no negative slack, +10 ps margin | +16.7 ps at SS in every mode; shift +2.30 ns | top-3437e37 |
| Top hold, sign-off | no negative slack, +6 ps margin | +1.07 ps at FF in every mode, at u_slice_1/probe_in_tag[5] (4.9 ps short of the margin) | top-3437e37 |
| Top port register skew | within 46.9 ps of the mean | 18.3 ps (clock skew 27.0 ps, clock pin slew 35.4 ps) | top-3437e37 |
| Flat timing, final netlists | no negative slack | setup +1.5 ps at SS, hold +4.7 ps at FF | top-3437e37 |
| DRC and LVS | clean | pass at both levels (top: 0 violations) | slice-97de6ce, top-3437e37 |
| Scan shift through the top | every chain shifts, at most 400 flops | 197 chains pass, 58,115 flops, longest 354 | top-3437e37 |
| Four-state reset, final netlists | no control output unknown | pass, 448 cycles, at both levels | top-3437e37 |

![Global-route congestion of the slice (run route-3d45411)](doc/images/wcb_slice_congestion.png)

The static drop maps of both rails, drawn by scripts/ir_map.py from sign-off's voltage files over the virus window, are in doc/images: the slice's from run slice-97de6ce (wcb_slice_vdd_ir.png, wcb_slice_vss_ir.png) and the top's from run top-3437e37, with the bumps and slice outlines (wcb_top_vdd_ir.png, wcb_top_vss_ir.png).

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
  order across an allocation, of register accesses under a one-edge core
  reset, and of a read caught by a one-edge core reset before the core
  side served it, each seen to fail on the RTL before its mend.
- Constraints of both levels in the modes func, shift and bist. Every
  exception inside one clock names its proof (SymbiYosys, `make
  formal-exceptions`) or a bench assertion (tb/wcb_exception_checks.sv).
- The slice: SIGNOFF PASS at 97de6ce (run slice-97de6ce), with power and
  IR over the virus window.
- The top: SIGNOFF PASS in run top-3437e37 (ECO stage of 3437e37 and
  last step of 237d2f2 on the routed database of run top-6eb1727), with
  power and IR over the virus window; flat timing and clock skew across
  the hierarchy pass on the final netlists of both levels. A clean rebuild
  has not reproduced it (open).
- Hand-off SDC written from the final database, with every budget as a
  number, and read alone in a plain OpenSTA session (`make handoff-sdc
  handoff-sdc-check`, self-test in CI); the slice's three SDCs load with
  4,316, 4,314 and 4,316 commands and the top's with 34,866, 34,461 and
  34,866 (runs slice-97de6ce and top-3437e37).
- Hold after the ECO stage's whole-design reroute: pins short of hold on
  the rerouted wires get delay cells of their own and only their nets are
  routed again in the same session (3437e37), and a last step makes the
  capture clock driver of an endpoint still short faster (237d2f2).
- Clock skew within a slice (82.1 ps at SS in run top-6eb1727): the ECO
  stage gives the tree buffers above the latest registers their SLVT
  cells while the skew falls (8a0f44c), 60.4 ps in run slice-97de6ce.
- The release leg from the mid-column stage to u_port_0 (finding L20):
  slices 0 to 3 take the release from a second strip register.
- The short window at the slice's handshake inputs (finding L21): the
  slice's budgets carry the top clock's variation and the slice repairs
  their hold.
- scan_en timed in shift on the routed top: +2.30 ns of setup at SS (run
  top-3437e37).
- The IR report and maps of both levels (`make ir-report ir-maps`), the
  final-netlist simulation (`make check-final-sim`), the cell census and
  the hand-off manifest, each seen to fail on a bad input.
- Own checks of SLVT share, channel widths, pin sides, scan chains, the
  four-state reset and flat timing, each seen to fail on a planted fault.

Open:

- A clean rebuild of both levels from one commit with make alone, its
  sign-off, and release 1.0. At 0ca4868 the rebuild stopped in the top's
  ECO stage (run rebuild-0ca4868), where the last hold pass stopped on a
  pin without a setup path; 61e3fc6 mends it, but no rebuild has yet shown
  the top's ECO stage running to its end at that commit, nor the top
  meeting setup from the -91.4 ps that the stage read before repair. The
  clean rebuild at 61e3fc6 (run rebuild-61e3fc6) gave the slice a SIGNOFF
  PASS and has not reached the top's sign-off.
  The signed-off runs were made stage by stage: the top's place, clock
  tree and routes are those of run top-6eb1727, on the slice's views from
  before its ECO reroute, and the slice of run slice-97de6ce is the routed
  slice of run slice-6eb1727 with the skew step.
- The ECO stage runs again only after a new detailed route (its done file
  is compared with the routed database's date), so a build directory kept
  from an earlier commit keeps the ECO result of its scripts.
- The top's hold margin: +1.07 ps at FF at sign-off and +4.7 ps in flat
  timing, against the project's margin of 6 ps (run top-3437e37).
- A write that reaches the core side just after a core reset too short
  for the fabric side to see can take effect while the fabric side
  answers ERROR. The Interface, section 8.1, states it.
- Flat setup at the slice's west inputs reads up to 19 ps less than
  through the slice's timing view (+1.5 ps flat against +20.4 ps at
  u_slice_2/store_data[131], run top-3437e37; 12 ps in run top-6eb1727).
  The top's ECO setup margin of 25 ps covers it; the cause in the view has
  not been traced.
- The ECO stage's incremental route of 267 nets took 43.7 min, about the
  time of a whole-design reroute, since the router's passes walk the whole
  die.
- The bench's random run moves test_mode under traffic, so the assertion
  test_mode_moves_on_quiet_ports (tb/wcb_test_mode_checks.sv) fails there
  and is kept out of the bench; the flow's false path from test_mode rests
  on the proofs alone.
- The rtl check, given one differing point, reported 65 registers of the
  top as differing that were proved equal once the point was mended (the
  AHB state machine recoded to one-hot and the done counts packed by the
  memory pass had no partner); it passes now, and synthesis keeps those
  structures as they were.
- Macro power counts 14.65 mW against the 12.6 mW of R8: the Liberty copy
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

flow/route_eco.tcl, an earlier repair inside the routing stage, is kept
but off (ROUTE_ECO = 0) and outside CI; it last ran at commit 635a708
(run eco-635a708) and was changed at 7ccf219 without a run since. The
ECO stage (flow/eco.tcl) replaced it.
build/ holds every generated file and is never committed.
