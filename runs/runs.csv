run,commit,level,stage_reached,wns_ps,tns_ns,hold_ps,overflow,drc,cells,area_um2,note
bench-0bf97e9,0bf97e9,both,rtl bench,,,,,,,,signoff --only lock design bench; 12 runs pass; store 100% drain 100% probe latency 3
murphi-0e82362,0e82362,slice,model check,,,,,,,,both models pass; 14 planted faults found
place-8d570ae,8d570ae,wcb_slice,detailed placement,-84.7,-221.7,,,,27949,4791,first full-size placement; slow corner; ideal clocks; utilization 51.9%
ci-5756b27,5756b27,both,rtl bench and mutants,,,,,,,,slice mutants 27/30 and 19/20; top mutants 26/30 and 19/20; bench passes at both levels
ir-b19489f,b19489f,wcb_top,floorplan and grid,,,,,,,,early static IR with 35 mW per slice and bump feeds; 0.90% VDD and 0.90% VSS
place-5756b27,5756b27,wcb_slice,detailed placement,50.1,0,,,,28086,4797,slow corner; ideal clocks; utilization 51.5%; 24 scan chains
