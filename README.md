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
5756b27 and earlier, each named by its run. The RTL, the testbench, the reference
model, the protocol models, the constraints and both flows through placement
are in place. Routing, the full sign-off runs, flat timing and the hand-off
views are open. RTL freeze has not been declared.

The targets of the requirements are held against measured results in the
following table. Each figure names the run that made it, and runs/ holds the
run table and the records. Figures from a placed database are at the slow
corner with ideal clocks, before the clock tree.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store rate, lowest slice | at least 98% | 100% | bench-0bf97e9 (workload) |
| Drain rate, lowest slice | at least 98% | 100% | bench-0bf97e9 (workload) |
| Probe latency without contention | at most 4 cycles | 3 cycles | bench-0bf97e9 (workload) |
| Testbench runs | all pass | 12 of 12 at both levels | bench-0bf97e9 |
| Mutants, slice | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | ci-5756b27 |
| Mutants, top | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | ci-5756b27 |
| Slice cells (estimate 26,000) | planned 26,000 | 26,599 synthesized, 28,086 placed | place-5756b27 |
| Slice utilization | 53% | 51.5% | place-5756b27 |
| Slice placed setup slack | no worse than -47 ps | +50.1 ps | place-5756b27 |
| SLVT share, slice | at most 32% | 10.3% | place-5756b27 |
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
  (24 chains), meeting setup at placement (+50.1 ps, run place-5756b27), and
  the top flow through synthesis on early slice views.

Open:

- ENTRIES stays 32. By the placed counts (28,086 at 32 entries in
  place-5756b27, 24,436 at 26 in a trial), 29 entries would come nearest 26,000 cells, but the full_table
  run fails at 28 entries and the reason is not yet known.
- The slice's global-route congestion record for R9 and R13, and the top's
  placement on views of the placed slice.
- Clock trees, routing, GDS, the full sign-off runs, power and static IR at
  both levels, flat timing and the hand-off views.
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
