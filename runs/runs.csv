run,commit,level,stage_reached,wns_ps,tns_ns,hold_ps,overflow,drc,cells,area_um2,note
bench-0bf97e9,0bf97e9,both,rtl bench,,,,,,,,signoff --only lock design bench; 12 runs pass; store 100% drain 100% probe latency 3
murphi-0e82362,0e82362,slice,model check,,,,,,,,both models pass; 14 planted faults found
place-8d570ae,8d570ae,wcb_slice,detailed placement,-84.7,-221.7,,,,27949,4791,first full-size placement; slow corner; ideal clocks; utilization 51.9%
ci-5756b27,5756b27,both,rtl bench and mutants,,,,,,,,slice mutants 27/30 and 19/20; top mutants 26/30 and 19/20; bench passes at both levels
ir-b19489f,b19489f,wcb_top,floorplan and grid,,,,,,,,early static IR with 35 mW per slice and bump feeds; 0.90% VDD and 0.90% VSS
place-5756b27,5756b27,wcb_slice,detailed placement,50.1,0,,,,28086,4797,slow corner; ideal clocks; utilization 51.5%; 24 scan chains
place-ab2e81e,ab2e81e,wcb_slice,detailed placement,54.5,0,,,,25944,4631,ENTRIES 30 kept; 29 entries placed 25413 cells at +70.8 ps; slow corner; ideal clocks; utilization 51.3%
cts-ab2e81e,ab2e81e,wcb_slice,clock tree (trial),-270.5,-146.5,-29.9,,,33037,,register paths +25.5 ps; port paths judged against a 320 ps propagated clock; 4233 hold buffers
ci-ab2e81e,ab2e81e,both,rtl bench and mutants,,,,,,,,slice mutants 28/30 and 20/20; top mutants 29/30 and 19/20; bench passes at both levels; store 100% drain 100% probe latency 3
grt-ab2e81e,ab2e81e,wcb_slice,global route (trial),,,,0,,33037,,R9 and R13 record; busiest band cut 946 M4 nets (51% of raw tracks); mask macro channel 44% of M3
route-29a79ce,29a79ce,wcb_slice,GDS and sign-off,-21.0,-0.088,7.4,0,0,33240,5386,SIGNOFF FAIL: structure ir slack electrical record; IR 1.21% VDD 1.23% VSS; power 37.6 mW; 47 min detailed route
top-place-29a79ce,29a79ce,wcb_top,detailed placement,56.9,0,,,,21075,,views of the routed slice route-29a79ce; 8544 synthesized cells; 13102 buffers; on placed-slice views -13.7 ps and 21087 cells
top-cts-29a79ce,29a79ce,wcb_top,clock tree (trial),-109.5,,-18.3,,,22464,,taps balanced within 16.8 ps at about 1025 ps; 495 delay buffers; 1188 port path setup misses from OCV on the long insertion
top-cts-58dd6cf,58dd6cf,wcb_top,clock tree (trial),-75.5,,,,,,,taps within 13.8 ps at about 900 ps; 369 delay buffers; 1157 hold buffers; 598 port path setup misses
top-cts-26ba91a,26ba91a,wcb_top,clock tree (failed),,,-36.5,,,,,taps at about 806 ps balanced to the slice mean arrival; hold repair stopped at RSZ-0060 after 8433 buffers
top-grt-58dd6cf,58dd6cf,wcb_top,global route (trial),,,,87144,,,,no capacity over the slices but M7; long scan and reset nets from the strip overflow; flow stage stopped after 40 min
route-33251ab,33251ab,wcb_slice,GDS,-31.7,-0.304,,0,0,33416,,2.7 um M5 strap grid; 4748 hold buffers; detailed route 77 min to 0 violations; ECO stage failed and was taken out (5edaabe); flow final report figures
route-3d45411,3d45411,wcb_slice,GDS and sign-off,11.1,0,10.5,0,0,33375,5396,macro clock buffers on strap rows; repair margins 35 ps setup and 20% slew; 5764+285 hold buffers; detailed route 72 min to 0 violations; sign-off IR 0.261% VDD 0.241% VSS; 8 slew misses at SS
top-17311c5,17311c5,wcb_top,GDS and sign-off,-163.2,-12.26,-82.3,0,0,26285,2709,slice M6 open over the slices; trunk fed at slice 3; detailed route 46 min to 0 violations; sign-off could not read the netlist (delay buffer and net shared names); hold misses at 3075 endpoints at FF
top-c10d64d,c10d64d,wcb_top,GDS and sign-off,-216.3,-7.117,-79.5,0,0,25066,2623,synchronizers mid-column; port buffers swapped for delay cells; clock nets on M6-M7; detailed route 46 min to 0 violations; sign-off reads the netlist: drc lvs equiv gatesim power pass; IR VSS 3.51% VDD 1.11%; flat skew 161 ps SS 181 ps FF
eco-a640967,a640967,wcb_slice,ECO route (failed),,,,,350,,,driver swaps and load splits on 3 nets; fresh-session detailed route stopped on DRT-1231 then stuck at 350 violations; stage taken out (b650b77)
signoff-f70d5f8,f70d5f8,both,GDS and sign-off,-228.2,-6.342,-39.9,0,4,26412,2980,"make signoff on a clean checkout; slice FAIL (routing 1, clocks 1 register, 1 slew pin); top FAIL; IR top 1.49/1.21%; own scan chains pass; flat skew 182 ps"
repro-579911d,579911d,wcb_slice,global route (compared),,,,0,,,,two builds of one commit identical by content through global route; route-3d45411 placed before c42b737 (no repair margins at placement resize); access point ids differ on one master at global route
route-6dd6d19,6dd6d19,wcb_slice,GDS and sign-off,10.5,0,11.4,0,0,32977,5361,from the placed database of signoff-f70d5f8; clock leaves of 10 registers within 20 um; route-stage repair crashed on wire-load models and was skipped; SIGNOFF PASS; skew 67.2 ps; port skew 34.2 ps; IR 0.299/0.273%
top-6dd6d19,6dd6d19,wcb_top,GDS and sign-off,-126.9,-1.012,-7.5,0,4,26945,3012,on the slice views of signoff-f70d5f8; five own scan chains; trunk on M6-M7 with the express run in the east column; route-stage repair stopped on GRT-0116 and was skipped; equiv rtl crossings clocks constrained pass; flat skew across 95.0 ps SS; power and IR without slice power
eco-635a708,635a708,wcb_top,detailed route with repair (failed),,,,0,0,,,"route-stage repair on wire-load estimates; 26 cells added 477 resized 945 nets rerouted to 0 violations in 45 min; extracted setup -483 to -497 ps, hold -8.0 to -14.5 ps, slew 113 to 126, cap 5 to 18 (flow SDC); repair turned off by default"
probe-dd154e7,dd154e7,wcb_slice,routed database timed (probe),10.5,,11.4,,,,,SPEF read without -corner reaches one corner only (hold 10.5 against 11.4); read for each corner the timer gives sign-off's setup and hold; an estimate made first is replaced by the SPEF; global-route estimate 25.5 ps optimistic in setup
signoff-dd154e7,dd154e7,both,slice GDS and sign-off; top global route (running),10.5,0,11.4,0,0,32977,5361,clean clone on a new machine; slice built at ad64590 (slice inputs unchanged at dd154e7); slice SIGNOFF PASS with figures equal to route-6dd6d19; slice detailed route 3 h 5 min (21 violations held four passes in the tag compare); make -j2 stopped on the top floorplan SDC; top rerun with one job; 459 port buffers moved to their pins
top-57004d5,57004d5,wcb_top,GDS and sign-off; ECO to GDS,-89.4,-0.343,-34.4,0,0,28268,3173,reset and BIST mode repeaters one per channel (L16); global-route setup +0.7 ps (was -352); sign-off FAIL: setup at the column net to u_port_0; hold at the release port (C2) and -4.0 ps in shift; no slew or load miss; drc and LVS pass; netlist-reading checks stopped on a repeater named like its net (fixed f4c2fea); ECO closed hold (+8.0 ps estimated) and left setup -51.5 ps before its reroute; after the whole-design reroute (0 violations) setup -61.8 ps and hold -17.8 ps on extracted wires; ECO result not signed off
trial-5e72ab8,5e72ab8,wcb_top,clock tree (trial; three threads),41.9,,-32.9,,,,,release sequencer with registered inputs (C2): release registers hold -28 to -34 ps at FF against setup +121 to +136 ps at SS at placement estimates; the flow's hold repair stopped at -32.9 ps
top-42171ee,42171ee,wcb_top,GDS and sign-off; ECO stopped before its reroute,-75.8,-4.317,-9.4,0,0,28319,3208,C2 RTL; 215 column nets with one free M7 track a side (L17): u_column to u_port_0 -24.7 ps (was -89.4); release registers with their own delay chains: hold -9.4 ps (was -34.4); sign-off FAIL: setup on the strip legs of the mid-column stage (L18; 72 of 79 misses BIST results through strip logic); one slew pin on the BIST mode repeater chain; equiv rtl structure crossings gatesim power IR parasitics LVS pass; detailed route 3 h 5 min; ECO hold repair +6.5 ps estimated and setup -73.2 ps by sizing
top-e498fa3,e498fa3,wcb_top,detailed route stopped in its second pass,27.2,,-11.3,0,,,,"BIST results and release done pulses registered in the strip (L18); global-route estimate setup +27.2 ps (top-42171ee -35.2) and hold -11.3 ps after repair; 798 column nets spaced after the repair (ODB-0445 in two earlier tries); M7 estimate at 0.24 fF/um tried and taken back; ECO threshold-voltage swaps on top-42171ee: wire-only legs +164.5 to +185.2 ps with SLVT; hold -9.9 to +2.4 ps with RVT; detailed route first pass 2 h 13 min with 5577 violations (guides written before the spacing rule on 798 nets); on a copy with the rule on the 275 hops within 50 ps and a second global route: 0 overflow and a first pass about twice as fast but estimate setup -138.9 ps (was +21.9), +14.9 ps after sizing alone; taken into the global route's hook; no sign-off"
signoff-slice-12d78ed,12d78ed,wcb_slice,sign-off only (layout of signoff-dd154e7),10.5,,11.4,,0,,,slice sign-off again because its configuration reads the top RTL (C2 and L18 changes); SIGNOFF PASS 28 passed; power 36.47 mW
top-7541334,7541334,wcb_top,detailed route stopped in its 21st pass (8 M1 violations at overlapping cells),-18.6,,-10.8,0,8,,,"clock tree of top-e498fa3; the global route's hook in the flow: 275 column nets spaced and in the guides; 0 overflow; estimate setup -18.6 ps on a wire-only leg and hold -10.8 ps; one slew pin (346 ps) on the BIST mode hop to channel 0 whose sink buffer stood at its sink (fixed 5b7f3c6; placement trial 83 to 103 ps); detailed route passes 0 and 1 56.2 and 99.2 min (5039 and 733 violations); 8 route violations from pass 6 on, each at one of 54 overlaps that the hook's sizing left (legalization added 68083ec); ECO reroute of only the touched nets on top-42171ee no faster than the whole (stopped)"
trial-5b7f3c6,68083ec,wcb_top,global route (trial; three threads),-64.3,,-5.1,0,,,,placement of 5b7f3c6 from the floorplan of top-7541334 and global route at 68083ec: check_placement passes after the hook (largest move 1.8 um); 249 column nets spaced; sink buffer input slew 88.0 to 115.9 ps and no slew or capacitance miss; worst setup u_mbist.fail_q[42] and u_port_0/slice_release_valid (-29.8) on wire-only legs; not routed
slice-45a453e,45a453e,wcb_slice,GDS and sign-off (FAIL: goals and record),10.5,0,10.1,0,0,34009,5450.5,"age matrix mend (508 more synthesized cells); clean clone with build/ empty; detailed route 0 violations in 21 passes in about 50 min; ECO met every margin with 46 threshold-voltage swaps; die grew to 90.450 x 158.220 um because the floorplan sized the core from cell area (frozen height given by default in 6ff9538); power 38.33 mW and IR 0.395% VDD over the virus window"
top-6ff9538,6ff9538,wcb_top,global route (on the slice views of run slice-6ff9538),-53.4,-0.087,-17.4,0,,,,"first top at the current top RTL (core-hold pulses dropped at the slice port and sequencer; AHB in fabric reset; register crossing; scan_en free in shift); 12 threads; place 12.3 min, clock tree 13.1 min, global route 24.1 min; 0 overflow, 606,534 um, 164 column nets spaced; check_placement passes; no slew, capacitance or fanout miss; setup -53.4 ps at u_port_0/slice_release_scope[2] on the wire-only leg from the mid-column stage (SLVT repeaters already), hold -17.4 ps at u_slice_1/store_valid; slice views from a slice that fails IR, so not taken further"
slice-6ff9538,6ff9538,wcb_slice,GDS and sign-off (FAIL: ir),11.9,0,11.4,0,0,,5429.8,"frozen outline (die 14213 um2, goals pass); ECO 10 swaps; VSS IR 0.533% against the 0.5% share at a clock-tree BUFx12 at the west end of a channel row whose rail stub is fed from one side (fixed 25c5560); hand-off SDC of the slice written from its final database and loaded alone"
slice-25c5560,25c5560,wcb_slice,GDS and sign-off (SIGNOFF PASS),18.0,0,10.7,0,0,33745,5432.2,"placement of slice-6ff9538; 48 tree buffers moved onto strap pairs in the channel rows; ECO 27 swaps, no new wire; IR 0.32% VDD and 0.33% VSS; power 38.26 mW over the virus window; clock skew 65.5 ps; port register skew 39.7 ps; 27 checks pass; runs/signoff.csv renewed"
top-25c5560,25c5560,wcb_top,global route (on the views of run slice-25c5560),-5.1,-0.005,-13.2,0,,,,"current RTL and flow on the signed-off slice; 12 threads; place 13.0 min, clock tree 14.6 min, global route 19.0 min; 0 overflow after the hook, 605,931 um, 149 column nets spaced; check_placement passes; no slew, capacitance or fanout miss; setup -5.1 ps at u_port_0/slice_release_scope[1] (one endpoint), hold -13.2 ps at u_slice_0/probe_in_addr[22] and -11.6 ps at the slice store_valid inputs (7 endpoints), at the estimate; not routed"
top-8f6ced9,8f6ced9,wcb_top,GDS and sign-off (FAIL: slack; crossings in shift; stale pending rows and record),-12.1,-0.024,0.7,0,0,27158,3110.0,"routed database of top-25c5560 (detailed route 0 violations in 60 min, 12 threads); ECO: 1372 swaps, 479 hold buffers, 2 delay cells ahead of slice inputs that the resizer left short (8c4ae75, 8f6ced9), whole-design reroute 54 min; setup misses on the column legs (u_port_0/slice_release_scope[0] -12.1 ps), hold +0.7 ps; IR 1.39% VDD and 1.38% VSS, power 327.9 mW over the virus window; shift setup +2.638 ns; crossings listed for shift in fc5326a; flat timing setup -12.1 hold -7.7 ps; views found to leave out the slice's OCV (2954138); swaps on the rerouted wires afterwards -6.3 ps (not finished)"
top-ac1e016,ac1e016,wcb_top,GDS and sign-off (OPEN: slack),-22.2,-0.034,-9.9,0,0,27159,3110.8,"ECO stage again from the routed database of top-8f6ced9 with a 25 ps setup margin and swaps after the reroute: the column leg to u_port_0/slice_release_scope[1] +5.0 ps at the repair's estimate and -22.2 ps rerouted (margin back to 10 in 30f7ac2); sign-off read through views with the slice's OCV: setup -22.2 ps at 4 endpoints, hold -9.9 ps at 285 slice inputs; every other check passes; flat timing setup -22.2 hold -5.2 ps; hand-off SDCs of both levels load alone; runs/signoff.csv renewed"
top-6d1e625,6d1e625,wcb_top,global route (trial on the views with the slice's OCV),-59.7,,-24.2,0,,,,"the current top flow from synthesis on the views of slice-25c5560 written with the slice's OCV (the top stages of commit 3284ce9 equal those of 6d1e625); 12 threads, niced beside CI; post-CTS hold repair 1182 buffers (1 with the old views) and 5336 port buffers swapped for delay cells (2218); at the global route's estimate 0 overflow, 608029 um, setup -59.7 ps at u_port_0/slice_release_valid (the column leg, L20) and +6.8 ps next at drain_ready, hold -24.2 ps at u_slice_1/probe_in_addr[31] and -21.4 ps at store_valid (L21); not routed"
top-eb08b0f,eb08b0f,wcb_top,"global route failed (GRT-0116, trial on the views of slice-25c5560)",-10.1,,-21.7,10,,,,"strip broadcast stage for slices 0 to 3 (L20), 6 threads beside the slice run; global route left 10 overflow on M6 (max 2 a gcell) under the straps of the east port-buffer column beside slice 0, where 22 repeaters of the BIST result nets were legalized; with M6 and M7 at a 0.1 adjustment the same placement routed with none (6eb1727); at the placement's wire estimate setup -10.1 ps and hold -21.7 ps overall, the release legs from the strip stage to u_port_0..3 +324 to +621 ps at SS"
slice-6eb1727,6eb1727,wcb_slice,GDS and sign-off (PASS),14.0,0,10.3,0,0,33813,5441.4,"input budgets with the top clock's variation (600 ps west, 540 ps ready inputs; handshake inputs 40 and 30 ps early); delay cells ahead of pins the resizer left short of hold (3 after the tree); detailed route 0 violations in 58 min (8 threads); ECO 50 swaps, 22 repaired, reroute; one inner tree buffer to SLVT for clock pin slew (62.6 to 59.66 ps at TT); IR 0.35% VDD 0.27% VSS; 38.53 mW; runs/signoff.csv renewed with --record"
top-6eb1727,6eb1727,wcb_top,GDS and sign-off (OPEN: slack),9.7,0,-15.7,0,0,29677,3315.6,"strip broadcast stage for slices 0 to 3 (L20) and slice views on the new budgets (L21, slice-6eb1727); place to global route on the slice's views from before its ECO reroute, ECO and sign-off on its final views; 12 threads; detailed route 0 violations in 64 min; ECO: 1291 swaps, 6017 cells repaired, reroute 57.5 min, 1308 swaps after it; setup met in every mode, hold -15.7 ps at FF at 168 endpoints (release port scope register and slice data inputs); IR 1.55% VDD 1.36% VSS (both levels 2.38% and 2.04% at 1.25x); 331.3 mW; shift setup +2.32 ns; flat timing setup -1.7 hold -11.7 ps; runs/signoff.csv renewed with --record"
slice-97de6ce,97de6ce,wcb_slice,GDS and sign-off (PASS),15.5,0,10.3,0,0,33813,5441.4,"the routed database of slice-6eb1727 with the skew step of the ECO stage (8a0f44c, extraction apart 97de6ce): clkbuf_leaf_8 and clkbuf_4_11_0 to SLVT, late-arrival skew at SS 87.6 to 64.1 ps; final stages, views and sign-off again (8 threads); sign-off clock skew 60.4 ps (82.1 before), port skew 32.7 ps; a first try that extracted in the writing session lost five 3 nm M2 stubs from the GDS and failed LVS; IR 0.35% VDD 0.27% VSS; 38.53 mW; runs/signoff.csv renewed with --record"
top-3437e37,3437e37,wcb_top,GDS and sign-off (PASS),16.7,0,1.07,0,0,26566,3094.3,"ECO stage of 3437e37 on the routed database of top-6eb1727 with the views of slice-97de6ce, 12 threads, then the capture clock step of 237d2f2 (slice clock taps 0 to 3 to SLVT); hold repair keeping the 25 ps setup margin: 1321 swaps, 1749 hold buffers, 2289 cells changed, whole reroute 47.7 min (hold back to -20.1 ps), hold pass on the rerouted wires 81 delay cells, 267 nets routed again in the same session in 43.7 min (hold -0.1 ps), 319 swaps (setup +20.7 ps), clock step hold +1.2 ps; sign-off 28 passed: setup +16.7 ps SS, hold +1.07 ps FF, shift setup +2.30 ns, 329.3 mW, IR 1.55% VDD 1.36% VSS (both levels 2.38% and 2.04% at 1.25x); own checks: flat setup +1.5 hold +4.7 ps, skew 60.4 ps within a slice and 65.8 ps across at SS; runs/signoff.csv renewed with --record"
rebuild-0ca4868,0ca4868,both,"top ECO stage (stopped, exit 2)",-91.4,,-22.2,,,,,"make signoff on a clean checkout, on two build machines; the slice stages ran; the top's ECO stage stopped with 'Error: eco.tcl, 47 child process exited abnormally', so wcb_top got no sign-off; setup -91.4 ps at SS (u_counters.merge_event[6]) and hold -22.2 ps at FF (u_slice_3/store_data[469]) are the stage's figures before repair; cause inferred from the scripts, not read in a log: the last hold pass stops on a pin without a setup path (the slice scan inputs); mended in 61e3fc6"
rebuild-61e3fc6,61e3fc6,both,"slice sign-off (SIGNOFF PASS), top global route",15.5,0,10.3,0,0,33813,5441.4,"make signoff on a clean clone of 0ca4868, moved to 61e3fc6 at 22:44 before the slice's ECO stage (the stages before differ only in hold_cells.tcl, whose change acts on pins without a setup path; none there); 8 threads; slice stages equal those of slice-6eb1727 (global route +26.5 ps); detailed route 0 violations in 2 h 6 min; ECO stage 23:16 to 01:40: 50 swaps, 22 repaired, whole reroute 2 h 0 min to 0 violations, hold +8.3 ps on the rerouted wires (no pin below 5 ps), 6 swaps, clock driver and skew steps as in slice-97de6ce (skew 87.6 to 64.1 ps); slice SIGNOFF PASS 28 passed with the figures of slice-97de6ce (setup +15.5 ps SS, hold +10.3 ps FF, skew 60.4 ps, IR 0.35%, 38.53 mW); top from synthesis at 02:04, clock tree done 02:59 (12 threads), global route 0 overflow 595,492 um, setup +9.1 ps and hold -11.5 ps at its estimate after the stage repair (655 hold buffers); top detailed route, ECO and sign-off not reached at the time of the record"
