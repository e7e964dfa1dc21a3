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

![Routed slice (run route-3d45411), macros in two rows with the logic band between them](doc/images/wcb_slice_routed.png)

The documents in doc/ are the Silene-WCB Specification, with the floorplan
and clocking, the Interface, which gives every port and register, the Design
Review table, and the Integration Notes for the GPU top-level owner.

## Status

The design is **not signed off**. The figures below come from commits
3d45411 (slice, run route-3d45411) and c10d64d (top, run top-c10d64d) and
earlier runs, each named in the table. runs/ holds the run table and the
records, and signoff/pending lists every known miss with its figure.

Both levels are routed to GDS and have been through a full sign-off run.
The slice's verdict is SIGNOFF OPEN: 27 checks pass, among them timing at
every corner and mode (setup +11.1 ps, hold +10.5 ps) and IR (0.261% VDD,
0.241% VSS), and electrical stays open on 8 slew misses. The top routes
clean and passes its layout checks (placement, grid, routing, drc, lvs),
equivalence, gate-level simulation and power, but its verdict is SIGNOFF
FAIL: timing misses setup and hold (finding L4), VSS drops 3.51% against
1.9% in the channels and its own scan chains are not inserted. The run
also failed on six pending rows of the first run that no longer applied,
which are now removed. Flat timing and clock skew across the hierarchy are
measured and fail.

RTL freeze is declared. The slice's synthesized cells take 3,902 um2 and
the scan swap 516 um2 more, and its nine macros take 2,528 um2. With the
plan's 10% growth from placement, the 53% utilization gives a core of
89.370 by 156.060 um and a die of 90.450 by 157.140 um, which every
slice run since place-ab2e81e uses. Later RTL changes need a reason from a report, a review or a failing
test.

The targets of the requirements are held against measured results in the
following table. Figures from a placed database are at the slow corner with
ideal clocks. Figures from sign-off are at the corners that it names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store rate, lowest slice | at least 98% | 100% | route-3d45411 (sign-off bench, workload) |
| Drain rate, lowest slice | at least 98% | 100% | route-3d45411 (sign-off bench, workload) |
| Probe latency without contention | at most 4 cycles | 3 cycles | route-3d45411 (sign-off bench, workload) |
| Testbench runs | all pass | 12 of 12 at both levels, and 24 of 24 gate-level items of the routed slice | route-3d45411 |
| Mutants, slice | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | route-3d45411 |
| Mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | top-c10d64d |
| Coverage, slice | at least 90% lines and branches | 100% and 100% | route-3d45411 |
| Slice cells at ENTRIES = 30 (estimate 26,000) | nearest 26,000 placed | 24,903 synthesized, 25,944 placed, 33,375 routed with the tree and 6,049 hold buffers | place-ab2e81e, route-3d45411 |
| Top cells (estimate 12,000) | estimate | 8,544 synthesized, 25,066 routed; 191,161 logic cells at both levels (estimate 220,000) | top-c10d64d |
| Slice utilization | 53% | 51.3% placed, 57.5% routed | place-ab2e81e, route-3d45411 |
| Channels between slices | at most 12 um | 11.34 um | top-29a79ce |
| SLVT share | at most 32% a level | slice 8.7% (routed), top 10.5% (placed) | route-3d45411, top-29a79ce |
| Slice setup, routed, all modes | no negative slack | +11.1 ps at SS | route-3d45411 |
| Slice hold, routed, all modes | no negative slack | +10.5 ps at FF | route-3d45411 |
| Skew within a slice | at most 80 ps | 74.1 ps (slice sign-off); 73.6 ps SS, 49.0 ps FF in the flat top | route-3d45411, top-c10d64d |
| Slice slew | at most 0.32 ns | 8 pins over at SS, worst 0.342 ns | route-3d45411 |
| Slice global-route overflow (R9, R13) | none | 0 | route-3d45411 |
| Router violations | none | 0 at both levels | route-3d45411, top-c10d64d |
| Slice power, virus run | estimate | 36.7 mW, of which macros 14.4 mW (12.6 specified, 1.8 of switching on their read data) | route-3d45411 |
| Static IR drop, slice share | at most 0.5% per rail | 0.261% VDD, 0.241% VSS | route-3d45411 |
| Static IR drop, top share, early (35 mW per slice) | at most 1.9% per rail | 0.90% VDD, 0.90% VSS | ir-b19489f |
| Static IR drop, top share, sign-off | at most 1.9% per rail | 1.11% VDD, 3.51% VSS (channels 1 to 5) | top-c10d64d |
| Power, virus run, whole design | estimate 290 mW | 313.6 mW | top-c10d64d |
| Top global-route overflow | none | 0 | top-17311c5, top-c10d64d |
| Top setup, sign-off | no negative slack | -216 ps at SS, 135 endpoints (core reset path) | top-c10d64d |
| Top hold, sign-off | no negative slack | -79 ps at FF, 1,336 endpoints; -43 ps in shift | top-c10d64d |
| Flat timing, final netlists | no negative slack | setup -216.3 ps at SS, hold -81.1 ps at FF | top-c10d64d |
| Skew across the hierarchy | at most 100 ps | 161.2 ps at SS, 181.3 ps at FF (flat, extracted) | top-c10d64d |
| DRC and LVS | clean | pass at both levels | route-3d45411, top-c10d64d |
| Scan shift through the top | every chain shifts | 192 slice chains pass (56,632 flops); the top's 4 chains are not inserted | top-c10d64d |
| Scan shift, routed slice netlist | every chain shifts, at most 400 flops | 24 chains, 7,079 flops, longest 295 | route-3d45411 |
| Four-state reset, routed slice netlist | no control output unknown | pass, 448 cycles | route-3d45411 |

![Global-route congestion of the slice (run route-3d45411)](doc/images/wcb_slice_congestion.png)

Closed and open items are listed below.

Closed:

- Specification, interface, integration notes and review table in doc/.
- Murphi models of the ordering rules, both passing, with 14 planted faults
  found (run murphi-0e82362).
- Python reference model with directed tests of the review findings; its
  release latency is the specified three cycles.
- RTL of both levels at full size, and the self-checking testbench, whose
  twelve runs pass at both levels. RTL freeze.
- Constraints of both levels in the modes func, shift and bist, passing the
  early sign-off run at both levels.
- Slice flow from RTL to GDS and its sign-off (run route-3d45411): timing at
  every mode and corner, IR of both rails, DRC, LVS, equivalence, gate-level
  simulation, coverage, mutants and power pass.
- ENTRIES = 30, whose placed count of 25,944 cells is the nearest to 26,000
  (run place-ab2e81e).
- Top flow from RTL to GDS with a clean detailed route (runs top-17311c5
  and top-c10d64d), with M6 open over the slices (finding L6), and its
  sign-off layout, DRC, LVS, equivalence, gate-level simulation, power and
  crossing checks.
- Own checks of SLVT share, channel widths, pin sides, scan chains, the
  four-state reset and flat timing, each seen to fail on a planted fault.

Open:

- The slice's 8 slew misses (worst 0.342 ns on the store tag bit written
  into every entry), with no repair after routing, since the first ECO
  stage broke connections and was taken out.
- The top's timing (finding L4). Port delays count from a top register's
  clock without credit for the shared trunk, and taps balanced at the slow
  corner on estimated wires part at the fast corner and once routed, so the
  port inputs into the slices and the release port's registers miss hold
  and the skew across the hierarchy is 161 to 181 ps. The core reset's path
  from its synchronizer to the far slice ports misses setup by 216 ps,
  since its test-mode bypass gates stay in the strip.
- The top's VSS drop, 3.51% against 1.9%, on the rails of channels 1 to 5;
  VDD drops 1.11%. The cause has not been found.
- The top's own four scan chains: its 1,363 flops are not swapped or
  stitched. The 35 AHB inputs that no register reads are not yet listed
  with their reason.
- The top's clock pin slew (334.7 ps at the fabric clock's registers) and
  175 slew misses on long nets.
- Macro power counts 14.4 mW against the 12.6 mW of R8: the Liberty copy
  gives no macro power of its own, and the rest is the switching of the
  nets that the macros drive.
- Mutant survivors. The slice's wcb_mbist.sv line 57 (bit 2 of the element
  stuck at 0 in the write pattern) changes the pattern only in the read-only
  element, whose write data is never written, so no test can show it. Two
  survivors of the top have no input within the runs' length that shows
  them: the BIST settle counter of wcb_mbist_control.sv (the start comes
  three cycles earlier, inside the specified "about ten cycles") and the
  borrow across the halves of the OCC counter in wcb_counter.sv (OCC never
  exceeds the entry count, so its low half never wraps).
- The top's cell count, about twice the estimate of 12,000 (R12).
- `make signoff` from a clean checkout has not been run; each level was
  built stage by stage from the committed flow. The hand-off views
  (`make`) have not been built.


## Running

The tools are the ones installed on the build machine: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, Rumur for `make model`, and
`signoff`, the sign-off command, which the project needs for every check of
the design. Only a `signoff` verdict of SIGNOFF PASS counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, `signoff --only lock,design,bench,mutants` at both levels, slice synthesis to global and detailed placement, `signoff --early` at both levels, the floorplan and scan check and the self-tests of the own scripts |
| `make model` | the Murphi models and their planted-fault self-test (outside CI, about 7 minutes) |
| `make slice-place`, `make top-place` | each level through placement, a database after every stage under build/ |
| `make slice-final`, `make top-final` | each level to GDS |
| `make slice-views` | the slice's LEF, timing views at three corners, GDS and netlist for the top |
| `make signoff` | every level from the checkout to GDS, `signoff run` at each level and the own checks, with a summary that fails if any did |
| `make` | the hand-off views of both levels in build/handoff |
| `make slice-pictures` | the layout and congestion pictures of doc/images |
| `make top-ir` | the early static IR analysis of the floorplanned top |
| `make check-reset-x`, `make check-scan` | the four-state reset simulation and the scan shift simulation |

`.ci/run` installs pytest when it is missing and runs `make ci`.
build/ holds every generated file and is never committed.
