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

![Routed slice (run signoff-f70d5f8), macros in two rows with the logic band between them](doc/images/wcb_slice_routed.png)

The documents in doc/ are the Silene-WCB Specification, with the floorplan
and clocking, the Interface, which gives every port and register, the Design
Review table, and the Integration Notes for the GPU top-level owner.

## Status

The design is **not signed off**. `make signoff` has been run from a clean
checkout (run signoff-f70d5f8): it builds both levels to GDS, runs
`signoff run` at each level and the own checks, and its figures are those
of commit f70d5f8 unless the table names another run. runs/ holds the run
table and the records, and signoff/pending lists every known miss with its
figure.

The checkout was cloned at commit 013e458, where `make signoff-slice` took
the slice from RTL to GDS and its views. `make signoff` then ran on the same
checkout at f70d5f8, after the top's flow had changed. The slice's inputs
had not changed, so its stages were not run again, and the top was built
from synthesis.

The slice's verdict in that run is SIGNOFF FAIL: 25 checks pass, among them
timing at every corner and mode (setup +14.5 ps, hold +0.03 ps), IR (0.300%
VDD, 0.276% VSS), DRC, LVS, equivalence, gate-level simulation, coverage,
mutants and power. It fails on one router violation against a VDD strap
and on one register's clock (clock pin slew 118.8 ps, port register skew
62.8 ps), and one pin is 2 ps over the slew limit. Run route-3d45411, built
from the same flow stage by stage, passed routing and clocks and left 8
slew misses. The two placements differ by 0.6 um of HPWL in 236,765 um, and
the clock trees then differ in one gated branch. The ECO stage that was to
repair slew after routing failed in its own session and was taken out (run
eco-a640967).

The top of run signoff-f70d5f8 was built with the flow changes of this
round: its own logic held in the strip during global placement (finding
L7), the reset bypass and synchronizer inverters with the synchronizers
mid-column, its own four scan chains stitched (finding L8), cell rows one
row further from the slices so that every channel rail meets the straps
(finding L9), and a clock tree of equal branches to every channel, whose
slice taps agreed within 4.0 ps before balancing (finding L4). At global
route it read setup -28.6 ps and hold -29.8 ps, the hold on the release
port's registers. Its verdict is SIGNOFF FAIL:
17 checks pass, among them routing, LVS, gate-level simulation, power
(317.3 mW whole design), coverage, mutants, and now IR (1.49% VDD, 1.21%
VSS against 1.9%) and structure, with the own scan chains stitched. It
fails on setup from the rst_core_n pin to its synchronizer (-228 ps),
hold at the release port and slice inputs (-39.9 ps), port register skew
(94 ps), 106 slew pins, 4 DRC markers, equivalence and rtl at the 24 slice
scan inputs that the top's flops now feed, one scan-out crossing and the
levels check. Scan shift through every chain of both levels passes
(196 chains, 57,995 flops, longest 400).

RTL freeze is declared. The slice's synthesized cells take 3,902 um2 and
the scan swap 516 um2 more, and its nine macros take 2,528 um2. With the
plan's 10% growth from placement, the 53% utilization gives a core of
89.370 by 156.060 um and a die of 90.450 by 157.140 um, which every slice
run since place-ab2e81e uses. Later RTL changes need a reason from a
report, a review or a failing test.

![Strip, first channel and slice 0 of the routed top (run signoff-f70d5f8)](doc/images/wcb_top_strip.png)

The targets of the requirements are held against measured results in the
following table. Figures from sign-off are at the corners that it names.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Store rate, lowest slice | at least 98% | 100% | signoff-f70d5f8 (sign-off bench, workload) |
| Drain rate, lowest slice | at least 98% | 100% | signoff-f70d5f8 (sign-off bench, workload) |
| Probe latency without contention | at most 4 cycles | 3 cycles | signoff-f70d5f8 (sign-off bench, workload) |
| Testbench runs | all pass | 12 of 12 at both levels, and 24 of 24 gate-level items of the routed slice | signoff-f70d5f8 |
| Mutants, slice | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | signoff-f70d5f8 |
| Mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | signoff-f70d5f8 |
| Coverage, slice | at least 90% lines and branches | 100% and 100% | signoff-f70d5f8 |
| Slice cells at ENTRIES = 30 (estimate 26,000) | nearest 26,000 placed | 24,903 synthesized, 25,944 placed, 33,588 routed with the tree and hold buffers | place-ab2e81e, signoff-f70d5f8 |
| Top cells (estimate 12,000) | estimate | 26,412 routed | signoff-f70d5f8 |
| Slice utilization | 53% | 51.3% placed, 57.6% routed | place-ab2e81e, signoff-f70d5f8 |
| Channels between slices | at most 12 um | 11.34 um | signoff-f70d5f8 |
| SLVT share | at most 32% a level | slice 8.5%, top 20.1% (routed) | signoff-f70d5f8 |
| Slice setup, routed, all modes | no negative slack | +14.5 ps at SS (+11.1 ps in route-3d45411) | signoff-f70d5f8 |
| Slice hold, routed, all modes | no negative slack | +0.03 ps at FF (+10.5 ps in route-3d45411) | signoff-f70d5f8 |
| Slice clock pin slew | at most 60 ps at TT | 118.8 ps at 1 register | signoff-f70d5f8 |
| Slice port register skew | within 46.9 ps of the mean | 62.8 ps at 1 register | signoff-f70d5f8 |
| Skew within a slice | at most 80 ps | 74.1 ps (route-3d45411); 73.6 ps SS, 49.0 ps FF in the flat top | route-3d45411, top-c10d64d |
| Slice slew | at most 0.32 ns | 1 pin over at SS, 0.3224 ns (8 pins, worst 0.342 ns, in route-3d45411) | signoff-f70d5f8 |
| Slice global-route overflow (R9, R13) | none | 0 | signoff-f70d5f8 |
| Slice router violations at sign-off | none | 1 (VDD to signal on M4); 0 in route-3d45411 | signoff-f70d5f8 |
| Slice power, virus run | estimate | 36.95 mW, of which macros 14.4 mW (12.6 specified, 1.8 of switching on their read data) | signoff-f70d5f8 |
| Static IR drop, slice share | at most 0.5% per rail | 0.300% VDD, 0.276% VSS | signoff-f70d5f8 |
| Static IR drop, top share, early (35 mW per slice) | at most 1.9% per rail | 0.90% VDD, 0.90% VSS | ir-b19489f |
| Static IR drop, top share, sign-off | at most 1.9% per rail | 1.49% VDD, 1.21% VSS | signoff-f70d5f8 |
| Power, virus run, whole design | estimate 290 mW | 317.3 mW | signoff-f70d5f8 |
| Top global-route overflow | none | 0 after 1 extra iteration | signoff-f70d5f8 |
| Top setup, sign-off | no negative slack | -228 ps at SS, 407 endpoints (rst_core_n pin to its synchronizer) | signoff-f70d5f8 |
| Top hold, sign-off | no negative slack | -39.9 ps at FF, 1,039 endpoints; -20.6 ps in shift | signoff-f70d5f8 |
| Flat timing, final netlists | no negative slack | setup -226.1 ps at SS, hold -46.0 ps | signoff-f70d5f8 |
| Skew across the hierarchy | at most 100 ps | 182.3 ps at SS, 152.1 ps at FF (flat, extracted) | signoff-f70d5f8 |
| DRC and LVS | clean | slice pass; top 4 M4.S.1 markers; LVS pass | signoff-f70d5f8 |
| Scan shift through the top | every chain shifts | 196 chains pass, 57,995 flops, longest 400 | signoff-f70d5f8 |
| Scan shift, routed slice netlist | every chain shifts, at most 400 flops | 24 chains, 7,079 flops, longest 295 | signoff-f70d5f8 |
| Four-state reset, final netlists | no control output unknown | pass at both levels, 448 cycles | signoff-f70d5f8 |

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
- `make signoff` from a clean checkout to GDS and a sign-off verdict at
  both levels, with the own checks (run signoff-f70d5f8), and the hand-off
  views (`make handoff` on the same checkout: GDS, LEF, Liberty at three
  corners, netlists, SPEF and SDC of both levels).
- Slice timing at every mode and corner, IR of both rails, DRC, LVS,
  equivalence, gate-level simulation, coverage, mutants and power (runs
  route-3d45411 and signoff-f70d5f8).
- ENTRIES = 30, whose placed count of 25,944 cells is the nearest to 26,000
  (run place-ab2e81e).
- Top routability with M6 open over the slices (finding L6), the top's own
  scan chains (finding L8), the strip logic held in the strip (finding L7)
  and a clock tree of equal branches to every channel (finding L4).
- Own checks of SLVT share, channel widths, pin sides, scan chains, the
  four-state reset and flat timing, each seen to fail on a planted fault.

Open:

- The slice misses of the clean rebuild: one register's clock (slew
  118.8 ps, port skew 62.8 ps), one router violation against VDD and one
  pin 2 ps over the slew limit. There is no repair after routing, since the
  ECO stage left 350 router violations in a session of its own (run
  eco-a640967); an ECO inside the route stage was not tried.
- The top's misses of run signoff-f70d5f8, listed in signoff/pending: setup
  from the rst_core_n pin to its mid-column synchronizer, hold at the
  release port's registers, whose window between setup and hold is about
  92 to 325 ps (finding L4), port register skew, slew on column nets, the
  DRC markers, equivalence and rtl at the slice scan inputs fed by the
  top's flops, the scan-out crossing of the fabric chain and the levels
  check. Flat timing and skew across the hierarchy (182 ps) fail.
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
