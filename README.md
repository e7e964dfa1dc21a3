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

![Placed slice (run place-8d570ae), macros in two rows with the logic band between them](doc/images/wcb_slice_placed.png)

The documents in doc/ are the Silene-WCB Specification, with the floorplan
and clocking, the Interface, which gives every port and register, the Design
Review table, and the Integration Notes for the GPU top-level owner.

## Status

The design is **not signed off**. The figures below come from commits
ab2e81e and earlier, each named by its run. The RTL, the testbench, the reference
model, the protocol models, the constraints and both flows through placement
are in place, and ENTRIES is set to 30. A first slice clock tree was built as
a trial. Routing, the full sign-off runs, flat timing and the hand-off views
are open. RTL freeze has not been declared.

The targets of the requirements are held against measured results in the
following table. Each figure names the run that made it, and runs/ holds the
run table and the records. Figures from a placed database are at the slow
corner with ideal clocks, before the clock tree.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store rate, lowest slice | at least 98% | 100% | ci-ab2e81e (workload) |
| Drain rate, lowest slice | at least 98% | 100% | ci-ab2e81e (workload) |
| Probe latency without contention | at most 4 cycles | 3 cycles | ci-ab2e81e (workload) |
| Testbench runs | all pass | 12 of 12 at both levels | ci-ab2e81e |
| Mutants, slice | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | ci-ab2e81e |
| Mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | ci-ab2e81e |
| Slice cells at ENTRIES = 30 (estimate 26,000) | nearest 26,000 placed | 24,912 synthesized, 25,944 placed | place-ab2e81e |
| Slice utilization | 53% | 51.3% | place-ab2e81e |
| Slice placed setup slack | no worse than -47 ps | +54.5 ps | place-ab2e81e |
| SLVT share, slice | at most 32% | 10.2% | place-ab2e81e |
| Slice hold buffers after the tree (plan about 3,900) | estimate | 4,233 | cts-ab2e81e |
| Slice setup after the tree, register paths | no negative slack | +25.5 ps | cts-ab2e81e |
| Slice setup after the tree, port paths | within the partition budgets | -270.5 ps in the flow's report, port delays not yet moved by the insertion delay | cts-ab2e81e |
| Slice global-route overflow (R9, R13) | none | 0 on M2 to M5 | grt-ab2e81e |
| Static IR drop, top share, early (35 mW per slice) | at most 1.9% per rail | 0.90% VDD, 0.90% VSS | ir-b19489f |
| Static IR drop, top share, sign-off | at most 1.9% per rail | open | |
| Static IR drop, slice share | at most 0.5% per rail | open | |
| Timing at sign-off (all modes, slow and fast) | no negative slack | open | |
| DRC and LVS | clean | open | |


Closed and open items are listed below.

Closed:

- Specification, interface, integration notes and review table in doc/.
- Murphi models of the ordering rules, both passing, with 14 planted faults
  found (run murphi-0e82362).
- Python reference model with directed tests of the review findings.
- RTL of both levels at full size, and the self-checking testbench, whose
  twelve runs pass at both levels.
- Constraints of both levels in the modes func, shift and bist, passing the
  early sign-off run at both levels.
- Slice flow through detailed placement with scan chains of at most 400 flops
  (24 chains), meeting setup at placement (+54.5 ps, run place-ab2e81e), and
  the top flow through synthesis on early slice views.
- ENTRIES = 30, whose placed count of 25,944 cells is the nearest to 26,000
  (29 entries placed 25,413, run place-ab2e81e). The testbench derives the
  table size from the ports and passes at 20, 28, 29 and 32 entries.
- Early slice global route for R9 and R13 on the clock-tree trial: no
  overflow, the busiest band cut at 51% of the raw M4 tracks and the busiest
  macro channel at 44% of the raw M3 tracks (run grt-ab2e81e).

Open:

- The top's placement on views of the 30-entry slice, and a congestion map
  picture of the slice.
- The slice flow after the tree: the port delays must follow the measured
  insertion delay before repair (run cts-ab2e81e), and four delay buffers at
  the root add about 115 ps of insertion.
- Routing, GDS, the full sign-off runs, power and static IR at both levels,
  the top's clock trunk, flat timing and the hand-off views.
- Own scripts for SLVT share, channel widths, skew and insertion delay and
  pin sides at both levels.
- Mutant survivors of the slice, each to get a better test:
  wcb_mbist.sv line 57 (bit 2 of the March element stuck at 0 in the write
  pattern) and wcb_region_table.sv line 236 (ahead of entry 13 stuck at 1).
  Two survivors of the top have no input within the runs' length that shows
  them: the BIST settle counter of wcb_mbist_control.sv (the start comes three
  cycles earlier, inside the specified "about ten cycles") and the borrow
  across the halves of the OCC counter in wcb_counter.sv (OCC never exceeds
  the entry count, so its low half never wraps).
- The top's cell count (about 18,400 estimated with one buffer per port,
  against 12,000 planned).
- Coverage and gate-level simulation, which CI does not yet run.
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
| `make top-ir` | the early static IR analysis of the floorplanned top |
| `make check-reset-x`, `make check-scan` | the four-state reset simulation and the scan shift simulation |

`.ci/run` installs pytest when it is missing and runs `make ci`.
build/ holds every generated file and is never committed.
