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

![Routed slice (run route-29a79ce), macros in two rows with the logic band between them](doc/images/wcb_slice_routed.png)

The documents in doc/ are the Silene-WCB Specification, with the floorplan
and clocking, the Interface, which gives every port and register, the Design
Review table, and the Integration Notes for the GPU top-level owner.

## Status

The design is **not signed off**. The figures below come from commits
33251ab and earlier, and from the top's clock tree trials at 58dd6cf and
26ba91a, each named by its run. The slice's second routed run
(route-33251ab) was built with the flow of 33251ab and judged after
5edaabe took out its ECO stage. runs/ holds the run table and the records,
and signoff/pending lists every known miss with its figure.

Both levels are placed on their designed floorplans. The slice is routed
to GDS on two power grids and has had two full sign-off runs, both SIGNOFF
FAIL. The second left ir, slack and electrical open and failed only on two
pending rows that no longer applied, which are now removed. The top has
had clock tree and global route trials, and is not routed. RTL freeze has not been declared.

The targets of the requirements are held against measured results in the
following table. Figures from a placed database are at the slow corner with
ideal clocks. Figures from sign-off are at the corners that it names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store rate, lowest slice | at least 98% | 100% | route-29a79ce (sign-off bench, workload) |
| Drain rate, lowest slice | at least 98% | 100% | route-29a79ce (sign-off bench, workload) |
| Probe latency without contention | at most 4 cycles | 3 cycles | route-29a79ce (sign-off bench, workload) |
| Testbench runs | all pass | 12 of 12 at both levels, and 24 of 24 gate-level items of the routed slice | route-29a79ce |
| Mutants, slice | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | route-29a79ce |
| Mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | ci-ab2e81e |
| Coverage, slice | at least 90% lines and branches | 100% and 100% | route-29a79ce |
| Slice cells at ENTRIES = 30 (estimate 26,000) | nearest 26,000 placed | 24,912 synthesized, 25,944 placed, 33,416 routed with the tree and 4,748 hold buffers | place-ab2e81e, route-33251ab |
| Top cells (estimate 12,000) | estimate | 8,544 synthesized, 21,075 placed, 13,102 of them buffers | top-29a79ce |
| Slice utilization | 53% | 51.3% placed, 57.5% routed | place-ab2e81e, route-33251ab |
| Slice placed setup slack | no worse than -47 ps | +54.5 ps | place-ab2e81e |
| Top placed setup slack | no worse than -47 ps | +56.9 ps | top-29a79ce |
| Channels between slices | at most 12 um | 11.34 um | top-29a79ce |
| SLVT share | at most 32% a level | slice 10.2%, top 10.5% (placed) | place-ab2e81e, top-29a79ce |
| Slice setup, routed, all modes | no negative slack | -31.7 ps at SS (42 endpoints) | route-33251ab |
| Slice hold, routed, all modes | no negative slack | +10.5 ps at FF | route-33251ab |
| Slice global-route overflow (R9, R13) | none | 0 on M2 to M5 | grt-ab2e81e, route-29a79ce, route-33251ab |
| Slice router violations | none | 0 | route-29a79ce, route-33251ab |
| Slice power, virus run | estimate | 38.0 mW, of which macros 15.6 mW | route-33251ab |
| Static IR drop, slice share | at most 0.5% per rail | 0.498% VDD, 0.542% VSS on the 2.7 um grid (1.21% and 1.23% on the first) | route-33251ab, route-29a79ce |
| Static IR drop, top share, early (35 mW per slice) | at most 1.9% per rail | 0.90% VDD, 0.90% VSS | ir-b19489f |
| Static IR drop, top share, sign-off | at most 1.9% per rail | open | |
| Top setup after the clock tree | no negative slack | -75.5 ps on port paths with the top's registers 86 ps late; hold repair stops when balanced (trials) | top-29a79ce |
| Skew within a slice | at most 80 ps | 68.3 ps at SS, 41.4 ps at FF (flat, top estimated) | top-29a79ce |
| Skew across the hierarchy | at most 100 ps | 154.3 ps at SS, 140.4 ps at FF (flat, top estimated) | top-29a79ce |
| Top global-route overflow | none | 87,144 (trial) | top-29a79ce |
| Timing at sign-off of the top | no negative slack | open | |
| DRC and LVS of the slice | clean | drc and lvs pass | route-33251ab |
| Scan shift, routed slice netlist | every chain shifts, at most 400 flops | 24 chains, 7,079 flops, longest 295 | route-29a79ce |
| Four-state reset, routed slice netlist | no control output unknown | pass, 448 cycles | route-29a79ce |

![Global-route congestion of the slice (run route-29a79ce)](doc/images/wcb_slice_congestion.png)

Closed and open items are listed below.

Closed:

- Specification, interface, integration notes and review table in doc/.
- Murphi models of the ordering rules, both passing, with 14 planted faults
  found (run murphi-0e82362).
- Python reference model with directed tests of the review findings; its
  release latency is the specified three cycles.
- RTL of both levels at full size, and the self-checking testbench, whose
  twelve runs pass at both levels.
- Constraints of both levels in the modes func, shift and bist, passing the
  early sign-off run at both levels.
- Slice flow from RTL to GDS (run route-29a79ce), with scan chains of at
  most 400 flops, a clock tree with the macros on the register tree, repair
  after the tree against port delays that follow it, and timing views
  written one corner a session.
- ENTRIES = 30, whose placed count of 25,944 cells is the nearest to 26,000
  (29 entries placed 25,413, run place-ab2e81e). The testbench derives the
  table size from the ports and passes at 20, 28, 29 and 32 entries.
- Top placed on views of the 30-entry slice, placed and routed, meeting
  setup at placement (run top-29a79ce), with the bump map for the final
  slice outline.
- Early slice global route for R9 and R13 (run grt-ab2e81e), and the
  congestion map of the routed slice.
- Own checks of SLVT share, channel widths, pin sides, scan chains, the
  four-state reset and flat timing, each seen to fail on a planted fault.

Open:

- The slice's sign-off misses (run route-33251ab): VSS drop 0.542% at the
  clock buffer of bank 8, setup -31.7 ps on 42 endpoints and 13 slew
  limits, with no repair after routing, since the first ECO stage broke
  connections and was taken out.
- The top's clock plan: the trunk and the slice tree give about 800 ps of
  insertion, and 5% OCV on it leaves the port paths into the slices no
  window, setup or hold (L4, run top-29a79ce).
- The top's global route: only M7 is open over the slices, and the long
  north-south nets from the strip overflow (L6, run top-29a79ce).
- Routing, GDS and sign-off of the top, its IR from the bumps, flat timing
  across the hierarchy and the hand-off views.
- Macro power counts 15.5 mW against the 12.6 mW of R8: the Liberty copy
  still has the macro's leakage (run route-29a79ce).
- Mutant survivors. The slice's wcb_mbist.sv line 57 (bit 2 of the element
  stuck at 0 in the write pattern) changes the pattern only in the read-only
  element, whose write data is never written, so no test can show it. Two
  survivors of the top have no input within the runs' length that shows
  them: the BIST settle counter of wcb_mbist_control.sv (the start comes
  three cycles earlier, inside the specified "about ten cycles") and the
  borrow across the halves of the OCC counter in wcb_counter.sv (OCC never
  exceeds the entry count, so its low half never wraps).
- The top's cell count, 76% over the estimate of 12,000 (R12).
- `make signoff` from a clean checkout has not been run.
- RTL freeze is not declared.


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
