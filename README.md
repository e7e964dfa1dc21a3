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

Both levels have now been laid out at the current RTL, which carries four
mends, each with a bench check that fails on the RTL before it. The slice's
age matrix ranks the entry allocated in the previous cycle younger than
every other. After a one-cycle core reset or BIST entry the top drops the
done and event pulses of the lost state. While rst_fabric_n holds the
fabric in reset every AHB access gets HREADYOUT 1 and OKAY. After a core
reset the core side of the register crossing executes only a request that
it has seen low. The top's shift constraints leave scan_en free, so
sign-off times it at the shift clock.

The slice has a SIGNOFF PASS at commit 25c5560 (run slice-25c5560, built
from synthesis in a clone with build/ empty; record
runs/slice-6ff9538.rst): setup +18.0 ps at SS, hold +10.7 ps at FF, clock
skew 65.5 ps, port register skew 39.7 ps, worst slew at 93% of its limit,
no router violation, IR 0.32% VDD and 0.33% VSS, and 38.26 mW over the
virus window.

The top is routed at the current RTL on that slice (runs top-8f6ced9 and
top-ac1e016, record runs/top-8f6ced9.rst, 12 threads: detailed routing 0
violations in 60 min, the ECO stage's repair and whole-design reroute
about 70 min). Its latest sign-off (run top-ac1e016, read through the
slice views as commit 2954138 writes them) is SIGNOFF OPEN on slack:
setup -22.2 ps at SS at 4 endpoints (the column leg below and three slice
inputs down to -7.6 ps) and hold -9.9 ps at FF at 285 slice input pins.
The other 27 checks pass, among them DRC (0
violations), LVS, equivalence, rtl, crossings, gatesim, bench, coverage,
mutants, power (327.9 mW over the virus window) and IR (1.39% VDD and
1.38% VSS against the top's 1.9% share). In shift, scan_en meets setup
with +2.52 ns at SS. Skew and slew pass: clock skew 19.3 ps, port
register skew 10.0 ps, clock pin slew 33.7 ps. The own checks pass except
flat timing (setup -22.2 ps, hold -5.2 ps).

Two causes remain. The setup miss is the leg from the mid-column stage to
u_port_0 for release_scope[1], about 600 um of SLVT repeaters whose launch
clock arrives 129 ps after the capture clock; the ECO stage's reroute
moved it between -6.3 and -22.2 ps, and threshold-voltage swaps and
sizing cannot move it further. The hold misses are at slice inputs whose
window is short: at store_valid the setup check that binds is the enable
of the slice's ingress clock gate and the hold check the ingress
registers, about 95 ps later in the slice's clock tree. The slice's views
also left the slice's own OCV out of their input checks, since
write_timing_model ignores derates, so the top was closed against
constraints 9.5 to 24.7 ps too light for hold and 4.8 to 28.4 ps too light
for setup. Commit 2954138 writes the views with those derates; the figures
above are read through the corrected views. A trial of the top flow from
synthesis on the corrected views (top-6d1e625) reached its global route
with no overflow, setup -59.7 ps on the same column leg and hold -24.2 ps
at slice inputs at the estimate.

RTL freeze is declared, with the slice outline of 90.450 by 157.140 um in
the locked limits. Since the freeze the RTL changed for the top's scan
ports, which grew from 196 to 197 pairs because equivalence and rtl failed
at slice 0's scan inputs (run signoff-f70d5f8), and for the four mends
above; no port changed with them.

![Strip, first channel and slice 0 of the routed top (run top-ac1e016)](doc/images/wcb_top_strip.png)

The whole routed top of run top-ac1e016, the column of slices with the strip at the south end and the channels between them, is doc/images/wcb_top_routed.png.

The targets of the requirements are held against measured results in the
following table. Figures from sign-off are at the corners that it names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store rate, lowest slice | at least 98% | 100% | route-6dd6d19, top-6dd6d19 (sign-off bench, workload) |
| Drain rate, lowest slice | at least 98% | 100% | route-6dd6d19, top-6dd6d19 |
| Probe latency without contention | at most 4 cycles | 3 cycles, also on the final netlists of both levels | route-6dd6d19, top-ac1e016 (final-netlist simulation) |
| Release acknowledgment in order, final netlists | every release | 342 of 342 in the workload, 36 to 37 in release_order | top-ac1e016 (final-netlist simulation) |
| Memory BIST, final netlists | passes on all 72 macros, finds the planted faults | passes, faults found | top-ac1e016 (final-netlist simulation, 16 runs) |
| Testbench runs | all pass | 12 of 12 at both levels, with the checks of the four RTL mends; gate-level items pass on the slice | slice-25c5560 (sign-off bench and gatesim), CI at 25c5560 (top bench) |
| Mutants, slice | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | slice-25c5560 |
| Mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | CI at 25c5560 |
| Coverage, slice | at least 90% lines and branches | 100% and 100% | slice-25c5560 |
| Coverage, top | at least 90% lines and branches | 99.7% and 99.6% | CI at 25c5560 |
| Slice cells at ENTRIES = 30 (estimate 26,000) | nearest 26,000 placed | 25,411 synthesized, 33,745 routed with the tree and hold buffers (25,944 placed at the RTL before the age matrix mend, place-ab2e81e) | slice-25c5560 |
| Top cells (estimate 12,000) | estimate | 27,159 placed and routed | top-ac1e016 |
| Slice utilization | 53% | 52% placed, 57.8% routed, in the frozen outline | slice-25c5560 |
| Channels between slices | at most 12 um | 11.34 um | top-ac1e016 |
| SLVT share | at most 32% a level | slice 8.8%, top 13.0% (routed) | slice-25c5560, top-ac1e016 |
| Slice setup, all modes | no negative slack, +10 ps margin | +18.0 ps at SS | slice-25c5560 |
| Slice hold, all modes | no negative slack, +6 ps margin | +10.7 ps at FF | slice-25c5560 |
| Slice clock pin slew | at most 60 ps at TT | 42.3 ps | slice-25c5560 |
| Slice port register skew | within 46.9 ps of the mean | 39.7 ps | slice-25c5560 |
| Skew within a slice | at most 80 ps | 65.5 ps alone (slice-25c5560); 65.0 ps at SS, 47.3 ps at TT and 38.2 ps at FF in the flat top of top-ac1e016 | slice-25c5560, top-ac1e016 |
| Skew across the hierarchy | at most 100 ps | 48.7 ps at SS, 40.5 ps at TT, 38.8 ps at FF (flat, extracted) | top-ac1e016 |
| Slice slew | at most 0.32 ns | 0.2962 ns worst | slice-25c5560 |
| Slice router violations at sign-off | none | 0 | slice-25c5560 |
| Slice power, virus window | estimate | 38.26 mW, of which macros 14.58 mW (12.6 specified, the rest switching on their read data) | slice-25c5560 |
| Static IR drop, slice share | at most 0.5% per rail | 0.32% VDD, 0.33% VSS, over the virus window | slice-25c5560 |
| Static IR drop, top share | at most 1.9% per rail | 1.39% VDD, 1.38% VSS, over the virus window | top-ac1e016 |
| Static IR, both levels at 1.25 times the virus power | at most 3% per rail | 2.14% VDD and 2.14% VSS (slice 0.32% and 0.33%, top 1.39% and 1.38%, times 1.25; scripts/ir_report.py, runs/ir-top-ac1e016.rst) | slice-25c5560, top-ac1e016 |
| Power, virus run, whole design | estimate 290 mW | 327.9 mW over the virus window, each slice at 38.26 mW | top-ac1e016 |
| Top setup, sign-off | no negative slack, +10 ps margin | -22.2 ps at SS, 4 endpoints (the column leg to u_port_0/slice_release_scope[1], and drain_ready[0], store_valid[6], drain_ready[3] down to -7.6 ps), with the corrected slice views | top-ac1e016 |
| Top hold, sign-off | no negative slack, +6 ps margin | -9.9 ps at FF, 285 slice input pins (store_valid, probe_out_ready, drain_ready), in func and bist; -2.5 ps in shift, with the corrected slice views | top-ac1e016 |
| Top port register skew | within 46.9 ps of the mean | 10.0 ps (clock skew 19.3 ps, clock pin slew 33.7 ps) | top-ac1e016 |
| Flat timing, final netlists | no negative slack | setup -22.2 ps at SS, hold -5.2 ps at FF | top-ac1e016 |
| DRC and LVS | clean | pass at both levels (top: 0 violations) | slice-25c5560, top-ac1e016 |
| Scan shift through the top | every chain shifts, at most 400 flops | 197 chains pass, 58,109 flops, longest 353 | top-ac1e016 |
| Four-state reset, final netlists | no control output unknown | pass, 448 cycles, at both levels | top-ac1e016 |

![Global-route congestion of the slice (run route-3d45411)](doc/images/wcb_slice_congestion.png)

The static drop maps of both rails, drawn by scripts/ir_map.py from sign-off's voltage files over the virus window, are in doc/images: the slice's from run slice-25c5560 (wcb_slice_vdd_ir.png, wcb_slice_vss_ir.png) and the top's from run top-ac1e016, with the bumps and slice outlines (wcb_top_vdd_ir.png, wcb_top_vss_ir.png).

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
  handoff-sdc-check`, self-test in CI); the slice's three SDCs load with
  4,316, 4,314 and 4,316 commands and the top's with 34,866, 34,461 and
  34,866 (runs slice-25c5560 and top-ac1e016).
- The top at the current RTL routed with 0 violations, through the ECO
  stage's repair and whole-design reroute, with every sign-off check but
  slack passing: DRC, LVS, equivalence, rtl, crossings (shift entries
  added in fc5326a), gatesim, bench, coverage, mutants, clocks,
  electrical (no slew miss), power and IR over the virus window, and
  levels (run top-ac1e016).
- scan_en timed in shift on the routed top: +2.52 ns of setup at SS (run
  top-ac1e016).
- The IR report and maps of both levels (`make ir-report ir-maps`), the
  final-netlist simulation (`make check-final-sim`), the cell census and
  the hand-off manifest, each seen to fail on a bad input.
- Own checks of SLVT share, channel widths, pin sides, scan chains, the
  four-state reset and flat timing, each seen to fail on a planted fault.

Open:

- A clean rebuild of both levels from one commit and its sign-off, and
  release 1.0. The top of runs top-8f6ced9 and top-ac1e016 was built
  before the slice views carried the slice's own OCV (2954138), so the
  top must be built again on the new views.
- A write that reaches the core side just after a core reset too short
  for the fabric side to see can take effect while the fabric side
  answers ERROR. The Interface, section 8.1, states it.
- The top's setup on the leg from the mid-column stage to
  u_port_0/slice_release_scope[1] (-22.2 ps at SS, run top-ac1e016; -6.3
  to -22.2 ps over the ECO stage's reroutes). The leg is about 600 um of
  SLVT repeaters and its launch clock arrives 129 ps after its capture
  clock, so it needs a change of structure: the release for the south
  slices taken from the strip, or a later clock at its capturing
  registers.
- The top's hold at slice inputs (-9.9 ps at FF, 285 pins, and setup down
  to -7.6 ps at drain_ready[0], store_valid[6] and drain_ready[3]) with the
  corrected views. At store_valid the setup check that binds is the
  enable of the slice's ingress clock gate and the hold check the ingress
  registers, about 95 ps later in the slice's clock tree, which leaves a
  short window at the top.
- Flat timing of the final netlists (setup -22.2 ps, hold -5.2 ps, run
  top-ac1e016).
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
