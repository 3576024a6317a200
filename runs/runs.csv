run,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
size-2,418e336,synthesis,,,,,,1466612,SOLVER_ITERATIONS 2: 39908 cells without buffers and ties
size-3,418e336,synthesis,,,,,,2059936,SOLVER_ITERATIONS 3: 49382 cells
size-4,418e336,synthesis,,,,,,2251357,SOLVER_ITERATIONS 4: 57370 cells
place-1,418e336,detail placement,-0.192,-0.231,,,,1709399,three iterations on the first outline; utilization 62.6 %
place-2,1435080,detail placement,-0.064,-0.610,,,,1532399,two iterations on the first outline; utilization 56.0 %
place-3,65c16a0,detail placement,0.036,0.000,,,,1532000,two iterations on the fixed outline; utilization 52.8 %
route-1,fcbfdfb,GDS and whole sign-off run,-1.901,-42.01,-0.470,0,0,1632176,first routed pass; whole signoff run FAIL on slack clocks electrical and record
route-3,fcbfdfb,GDS and timing and layout checks,-1.888,-20.27,-0.057,0,0,1632176,committed flow with shift-mode hold and repair after global route
