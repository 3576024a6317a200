run,commit,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
size-2,418e336,synthesis,,,,,,1466612,SOLVER_ITERATIONS 2: 39908 cells without buffers and ties
size-3,418e336,synthesis,,,,,,2059936,SOLVER_ITERATIONS 3: 49382 cells
size-4,418e336,synthesis,,,,,,2251357,SOLVER_ITERATIONS 4: 57370 cells
place-1,418e336,detail placement,-0.192,-0.231,,,,1709399,three iterations on the first outline; utilization 62.6 %
place-2,1435080,detail placement,-0.064,-0.610,,,,1532399,two iterations on the first outline; utilization 56.0 %
place-3,65c16a0,detail placement,0.036,0.000,,,,1532000,two iterations on the fixed outline; utilization 52.8 %
route-1,fcbfdfb,GDS and whole sign-off run,-1.901,-42.01,-0.470,0,0,1632176,first routed pass; whole signoff run FAIL on slack clocks electrical and record
route-3,fcbfdfb,GDS and timing and layout checks,-1.888,-20.27,-0.057,0,0,1632176,committed flow with shift-mode hold and repair after global route
place-4a,2b3e5d1 with channel fences,detail placement,-1.189,-67.86,,,,1541756,frozen RTL; channel fences and a fence for the filter with its input cones; -3.673 ns after the tree
place-4b,2b3e5d1 with channel fences,detail placement,-5.858,-788.4,,,,,frozen RTL; channel fences and a fence for the filter flops only
place-4c,2b3e5d1 with channel fences,detail placement,-0.803,-12.50,,,,,frozen RTL; channel fences only; -0.909 ns after the tree; 27 paths through the pair selection
place-5a,3349423 with channel fences,detail placement,-4.940,-518.7,,,,,RTL with the writeback and reset fixes; channel fences and the filter fence
place-5b,a2c107c with channel fences,detail placement,-1.843,-34.35,,,,,mouth register; channel fences and the filter fence
place-5c,a2c107c with channel fences,detail placement,0.010,0.000,,,,1535606,mouth register; channel fences only; +0.140 ns after the tree; utilization 52.9 %
eco-1,c873402 on route-3's database,ECO round,-0.334,,0.040,0,0,,one ECO round on route-3 (pre-fill extraction): setup -1.119 to -0.334 ns; slew misses 35 to 21; load misses 8 to 2; shift fast hold -0.071 to +0.041 ns
route-4,3639b06 flow on place-5c (ECO scripts of 3635825 and a third round not kept),ECO rounds,-0.307,,0.043,0,0,,place-5c routed; two ECO rounds with corner-scaled parasitics: 3 setup endpoints; third round with every net at 1 ns of slew gave -0.340
route-5,3639b06,whole sign-off run (release run),-1.542,-62.03,-0.025,0,0,903800,make signoff in a clean checkout; SIGNOFF FAIL on slack crossings and electrical; DRC LVS IR power equiv gatesim pass
det-1,5195712 (two clean builds),global route,-0.444,-0.743,-0.009,0,,1645884,1.0 commit built twice: databases differ from 5_global_place on (legalizer); one build's global route shown
eco-2,ECO scripts ahead of b58e136 on det-1's 12_fill,ECO round (incremental route),,,,GRT-0115,,,incremental route reductions 0.1: ended congested; the detailed route after antenna repair refused the guides (DRT-0352)
eco-3,ECO scripts ahead of b58e136 on det-1's 12_fill,ECO round (incremental route),,,,GRT-0183,,,incremental route reductions 0.3: heap underflow in the incremental route
eco-4,ECO scripts ahead of b58e136 on det-1's 12_fill,ECO round (incremental route),,,,GRT-0115,,,global route stage's reductions: ended congested; DRT-0352 after antenna repair
cand1,f34aea8,global route,-0.333,-0.901,0.055,0,,1657294,line pair registers and calibrated wire values; worst: geometry into fetch and solver into the writeback assembly
c2a,6d2b0a6 (two clean builds c2a c2b),ECO round (failed),-0.199,,0.031,0,0,,databases equal through 12_fill; extraction before ECO -0.199 ns; first round stopped on RSZ-0074 and rerun by hand: setup -2.077 after (rejected by the judge)
r11-1,3d1a219 (two clean builds),sign-off (stopped),,,,0,,,equal to c2a through 12_fill; ECO round rejected; crossings and equiv stopped on a netlist name clash
r11,fa447e9 (two clean builds r11a r11b),whole sign-off run (release 1.1 run),0.341,0.000,0.012,0,0,,SIGNOFF FAIL 26 passed: electrical (20 slew 2 load 2 fanout) and stale pending rows; own scripts pass; builds equal through the GDS; ECO round rejected (fast hold worse)
base,8924a26 (flow of fa447e9; clean build on another machine),ECO round (rejected),0.311,0.000,0.040,0,0,,equal to r11 at every stage through the GDS; extraction before ECO 20 slew 2 load pins; the source of the electrical diagnosis
eco-5,f942b27 ECO scripts on base's 12_fill,ECO round (rejected),-0.199,,-0.021,GRT-0116,0,,new round order kept func hold; incremental route congested so every net routed again; setup and shift fast hold worse
c3,9c270f9 with 35 % global-route margins,ECO round (rejected),-1.682,,0.026,0,0,,filled database slew 0 load 0; fetch enable select net rerouted 502 -> 992 um after the repairs; ECO incremental route congested (GRT-0116); round rejected
c4,f942b27 (stages through placement shared with base),ECO round (stopped),-0.290,,-0.007,GRT-0116,0,1692492,global route +0.203 ns slew 0 load 0; filled database slew 0 load 0 setup -0.290 (writeback assembly) shift fast hold -0.007; ECO incremental route congested again; round stopped by hand
eco-6,f942b27 with the incremental route allowed to end congested,ECO round (failed),,,,,0,,on c4's 12_fill: detailed route from the congested guides ended with 0 violations; 10 antenna nets; the detailed route after antenna repair refused the guides (DRT-0352); not kept
r12a,f942b27 (clean checkout),whole sign-off run (release 1.2 run),-0.265,-0.265,-0.010,0,0,947178,SIGNOFF FAIL 27 passed: slack (1 setup 1 shift hold endpoint); electrical and record only on stale rows and 1.0's record; slew load fanout 0; ECO round rejected after a full reroute; own scripts pass
r12d,f942b27 (clean checkout with one more variable in every session's environment),sign-off timing group (other draw),-0.111,-0.111,0.007,0,0,,placement differs from 5_global_place on; filled database slew 0 load 0 setup -0.14; ECO round rejected (full reroute); sign-off timing: 1 setup endpoint -0.111 ns hold met electrical 0
r12a2,f942b27 (clean checkout on the machine of release 1.3),ECO round (rejected); sign-off timing on its final database,-0.104,-0.104,-0.002,GRT-0116,0,1692492,rebuild of the release 1.2 run: global route as the release run's (+0.203 ns); the ECO round read the filled database at -0.126 / -0.001 (trunk nets misread) and was rejected after a full reroute (-0.789 / -0.018); sign-off timing on final.odb (56bc66ce3f09baf4) setup -0.104 (writeback assembly) shift fast hold -0.002 (words[1][25] to rd_data[25]); the release run read -0.265 / -0.010
r12d2,f942b27 with FLOW_DRAW=other (clean checkout on the machine of release 1.3),filled database,-0.033,,-0.008,0,0,1692530,rebuild of r12d: filled database setup -0.033 (r12d -0.140) shift fast hold -0.008 as the ECO round read them; stopped during its ECO round
e1,a9417eb's enable register alone (working tree),global route,0.205,0,,0,,1689112,assembly[41] +3.535 at global route (r12a2 +0.346); no writeback endpoint among the 300 worst
e2,e1 with the channel feeder rule (working tree),global route,0.203,0,,0,,1689800,28 encoder paths into the assembly at +0.21 to +0.32 with 2.2 to 3.1 mm of pin-to-pin distance; the rule split the encoder across the lower strip
e3,a9417eb (enable and codes registered and feeder rule) with 512f4d0's fill,ECO round's extraction,0.464,0,-0.142,0,0,1688118,assembly[41] +4.215 at global route and +4.171 in extraction; filled database setup +0.464 func fast hold -0.034 shift hold -0.142 / -0.059 / -0.055 (pix_rgb[3] on the west tap); ECO round of the 1.2 scripts stopped by hand
grt-1,f942b27 last ECO session rerun on r12a2's round,ECO routing diagnosis,,,,GRT-0115,,,same repairs as r12a2 (legalized HPWL 2880555.1 um); incremental route at the flow's adjustments allowed to end congested; the incremental router wrote no congestion report
grt-2,f942b27 last ECO session rerun with its incremental route at adjustment 0,ECO routing diagnosis,,,,0,,,same repairs as r12a2; incremental route passed
grt-3,global route of r12a2's 423 unrouted nets against the kept wiring,ECO routing diagnosis,,,,975,,,first pass overflow 975 in 956 gcells (Metal2 566 Metal3 35 Metal4 374) on 45 nets; 915 gcells with no vertical capacity over the srams and along their pin rows; 917 without kept wiring; 970 at adjustment 0; 0 after 7 extra iterations at the flow's adjustments
eco-7,be72379 ECO scripts (before their comments were reworded) on r12a2's 12_fill,ECO round (passed),0.349,0.000,0.005,0,0,,make 13_eco at FLOW_THREADS=4 in 37 min; 413 nets routed again; 510 with changed wiring of which 101 outside the round (9 clock 8 reset tree 84 signal); 7 diodes; setup -0.126 to +0.349 and shift fast hold -0.001 to +0.005; sign-off timing setup +0.349 hold +0.0045 (fails only on the two stale pending rows); 14_eco found nothing to repair
eco-7b,be72379 on r12a2's 12_fill (build folder build/flow_b),ECO round (passed),0.349,0.000,0.005,0,0,,make 13_eco at FLOW_THREADS=4 in 37 min with the committed scripts; 13_eco.odb equal to eco-7's (0395fa0b19a7e24e); same figures and same 510 changed nets
hold-1,62f0504 from r12a2's 9_shift_hold (FLOW_THREADS=4),filled database passed on without ECO; sign-off slack and electrical,-0.451,-0.565,0.038,0,0,,hold margin 0.15 in both modes at slow typ fast at global route; hold met everywhere (shift fast +0.038 pix_rgb[21]); slew load fanout 0; setup -0.451 on 2 writeback assembly endpoints (same cells as rebuild with longer wires); pending shift hold row now stale
r13a,3f7493d (clean checkout),whole sign-off run (release 1.3 run),0.440,0,0.038,0,0,951361,SIGNOFF FAIL 29 passed: record only (release 1.2's record); slack 42/42 electrical 19/19; ECO round CLEAN (no round); own scripts pass except the reset report: PCLK datapath release spread 2.300 ns at slow (limit 2.0); views read-backs pass
r13d,3f7493d with FLOW_DRAW=other (clean checkout),sign-off timing and electrical (other draw),0.472,0,0.039,0,0,,placement differs from 5_global_place on; ECO round CLEAN; timing and electrical 8 of 8 checks pass; reset report PCLK datapath spread 2.165 ns at slow (missed)
c5,0b19ff0 on r13a's stages up to 10_route_shift_hold,sign-off timing and electrical; reset report,0.449,0,0.038,0,0,,22 of 850 release tree buffers resized; timing and electrical 8 of 8 checks pass; ECO round CLEAN; PCLK datapath release spread 1.459 / 0.913 / 0.600 ns (release run 2.300 at slow); recovery +4.045 removal +0.202; not a clean checkout
s1,cbe0a4a..0d05704 (spare cells; CTS of 52a6236; ECO judge of 6dcc1ec),whole sign-off run (development build),0.503,0,0.044,0,0,,flow resumed by hand at CTS after the RSZ-3006 fix; ECO round CLEAN; sign-off FAIL: grid (1698 spare supply pins on no net) and ir and record; slack 42/42 electrical 19/19 lvs 10/10 gatesim 24/24; reset report PCLK datapath spread 0.973 / 0.561 / 0.338 ns; fetch and writeback clusters placed across their strips
r14a,a9fbf74 (clean checkout),whole sign-off run (first release 1.4 run),0.514,0,0.057,0,0,,ECO round CLEAN; sign-off FAIL on gatesim (synthesized netlist test=resets from seed 2: three drive words checked before the first reset) and record; slack 42/42 electrical 19/19 grid 7/7 lvs 10/10; routed floorplan check failed: one spare scan_mode tap marked PLACED by antenna repair
r14d,a9fbf74 with FLOW_DRAW=other (clean checkout),sign-off timing and electrical (other draw of r14a),0.398,0,0.064,0,0,,timing and electrical 8 of 8 pass; PCLK datapath release spread 1.557 ns at slow (line pair 1 latest)
budget-1,68a0543 from r13a's 9_shift_hold (FLOW_THREADS=4),sign-off timing,0.439,0,0.039,0,0,,port budgets read after parasitics in every session; first global route equal to r13a's; ECO round CLEAN; judge equal to sign-off in every port group
eco-7r,dd86ffe's round on eco-7's 13_eco_shift (FLOW_THREADS=4),ECO round routing (stopped),,,,,36,,kept wiring held fixed: first route 1643 -> 36 violations (Metal2 shorts at 19 places; 18 on pins of cells the round added or moved under kept wires); 5 clock and 2 reset nets named; round stops and is rejected
trial-s,dd86ffe's trial on a copy of r13a's 12_fill (stand-in edits),ECO trial and frozen check,,,,,0,,10 nets named and rewired; 0 outside the round; frozen PASS 20 of 20 (cells_added 0 cells_moved 0 nets_rerouted 10)
trial-1,dd86ffe's trial on build s1's filled database,ECO trial (stopped),,,,,,,8 nets named; revision bit 0's tie-low pin under a Metal2 wire of reset_tree_net_833; round stops; without the revision edit 6 nets rewired and frozen PASS
trial-a,6abf306's trial on r14a's final database,ECO trial and frozen check,,,,,0,,8 nets named (clock leaf; reset net; register-port net; spare tie nets; revision bit 0); 7 rewired and 0 outside the round; layers Metal1-4 Via1-3; frozen PASS 20 of 20 (cells_added 0 cells_moved 0 nets_rerouted 7) after the exception kept only rewired nets
gs,2d1d9f3's bench on r14a's netlists,sign-off bench and gatesim,,,,,,,bench 19 of 19 on the RTL; gatesim 24 of 24 (the resets run checks from the reset assertion on)
r14b,4c4a77a (clean checkout made at dd86ffe and moved to 4c4a77a during detailed routing),whole sign-off run (release 1.4 run),0.514,0,0.057,0,0,964807,SIGNOFF PASS 30 passed in the run (record against release 1.3's csv passed); ECO round CLEAN; every own script passes; PCLK datapath release spread 0.981 / 0.556 / 0.341 ns; stages equal to r14a's up to global route; final database differs from r14a's only in one spare cell's placement status; views read-backs pass
r14e,dd86ffe with FLOW_DRAW=other (clean checkout),sign-off timing and electrical (other draw of the release flow),0.398,0,0.064,0,0,,timing and electrical 8 of 8 pass; ECO round CLEAN; PCLK datapath release spread 1.557 / 0.932 / 0.574 ns; GDS and netlist equal to r14d's
trial-b,6abf306's trial on r14b's final database,ECO trial and frozen check,,,,,0,,8 nets named and 7 rewired; 0 outside the round; 0 neighbours; frozen PASS 20 of 20 (cells_added 0 cells_moved 0 cells_resized 0 nets_rerouted 7)
r14c,03f5644 (clean checkout),whole sign-off run (release 1.4 run) and --release,0.514,0,0.057,0,0,964807,make signoff without a stop: SIGNOFF PASS 30 passed and every own script passes; final.odb final.gds final.v equal to r14b's (4f9b0d9251ff02dd 322a35b83dbab111 f6a5bef96428b17b); --release in its checkout moved to 65a8fb9 (records and documents): SIGNOFF PASS 30 passed with nothing in signoff/pending
rev2-equiv-1,working tree on 22959eb (unrouted change on r14c's database),sign-off structure and equiv,,,,,,,structure 6 of 6 and equiv 6 of 6 against the resynthesized revision 2 RTL; the 16 new flops matched on spare flops
rev2-eco-1,working tree on 22959eb,ECO stage detailed route,,,,,23,,stopped: 23 Metal2 violations at spare cells' pins; two against reset net reset_tree_net_227 over the spare inverter's output pin and the rest against signal wires
rev2-eco-2,working tree on 22959eb,ECO stage detailed route,,,,,60,,inverter taken clear of clock and reset wires; releasing the blocking signal nets without guides left 60 violations after three passes; 5 antenna violations (mclk_released Metal3 209.8; inverted scan_mode net21047 Metal3 205.3 and Metal4 205.6; both acknowledge nets Metal4 387.9 and 404.2 against 200)
rev2-eco-3,working tree on 22959eb,ECO stage detailed route (stopped),,,,,37,,loss from the capture's complement and the cluster's scan_mode tap; long nets on mux selects with a grid buffer halfway; released neighbours re-guided: the same neighbours stayed in 37 violations; stopped
rev2-eco-4,working tree on 22959eb,ECO stage detailed route (stopped),,,,,44,,every signal net released after the first route: 44 violations stayed over the iterations; stopped
rev2-crossings-1,working tree on 22959eb (unrouted change),sign-off crossings and equiv,,,,,,,equiv 6 of 6; crossings 11 of 14 (the capture rows named spare instances that the stage had replaced); 14 of 14 with the rows naming the flops' nets
rev2-eco-5,working tree on 746116b,ECO stage edits,,,,,,,stopped in the edits: the tie net of a covered tie-high could not be disconnected from a dont_touch spare (ODB-0370)
rev2-eco-6,working tree on 287a19b,ECO stage detailed route (stopped),,,,,2,,spare cells with covered outputs not taken; 2 violations left after the first route at the MCLK cluster's tie-high beside a signal wire; stopped
rev2-eco-7,working tree on 287a19b,ECO stage edits,,,,,,,stopped in the edits: with wires widened by 0.3 um no free dfrbp_1 lay within 400 um of the MCLK controller for the request (its unused Q counted as covered)
rev2-eco-8,working tree on 287a19b,ECO stage edits,,,,,,,stopped in the edits: no dfrbp_1 with both outputs clear within 400 um for the MCLK acknowledge synchronizer
rev2-eco-9,working tree on 287a19b,ECO stage detailed route (stopped),,,,,2,,66 spare cells taken (37 in place of named ones); first route left 2 shorts between the MCLK cluster's tie-high net and signal net _43159_: the tie-high sat on a base net without loads that the stage took for a used one; stopped
rev2-eco-10,working tree on 1965278,ECO stage detailed route and antenna check,,,,,0,,66 spare cells taken (38 in place of named ones; the MCLK cluster's tie-high replaced by grid cluster 33's); 70 nets made and 223 pin edits; first detailed route 0 violations; stopped on 6 antenna violations: u_register_port.irq_enable_4_d Metal3 701.9 and irq_enable_5_d 336.2 (substitute flops in grid cluster 4 and u_spare_config); _19473_ Metal4 402.5; u_pclk_restart_capture.ack_sync_n_near Metal4 388.6; u_mclk_restart_capture.request_n_near Metal4 250.6; mclk_released Metal3 229.2 (limit 200)
rev2-eco-11,working tree on a26c71b,ECO stage detailed route (stopped),,,,,,,the global router's antenna repair with jumpers only (repair_antennas -jumper_only) after the incremental global route: it found 4 violations on the global routes and inserted no cell; it left wires made from the global routes on the changed nets and the detailed router stopped on a pin without an access point (DRT-1231); given up
rev2-eco-12,working tree on a26c71b,route trial from an unrouted change (stopped),,,,,,,a route-only trial that reloaded an unrouted change (ECO_ROUTE=0) to try routings faster; the incremental global router took up none of the new nets and the detailed router stopped on pins without guides (DRT-0222); given up
rev2-eco-13,working tree on a26c71b (the routing of 167888d),ECO stage complete,,,,,0,,antenna-safe guides on the 77 changed nets that run more than five gcells; 66 spare cells taken (38 in place of named ones); detailed route 690 violations after the first iteration and 0 after the fourth; 0 antenna violations; 163 nets with changed wiring of which 4 spare tie nets outside the round (routed again for room); sign-off of its database in rev2-dev-1
rev2-dev-1,working tree on a26c71b (database of rev2-eco-13),sign-off of the change's configuration,,,,,0,,frozen 20 of 20 (cells_added 0; cells_removed 2; nets_rerouted 163); equiv 6 of 6; structure; crossings 14 of 14; antenna; lvs; drc; slack 42 of 42; gatesim; bench; failed: electrical (fanout: write_enable_n 10 and select_status 9 against 8 at every corner and mode); rtl 3 of 6 (registers; resets and macros; the acknowledge synchronizers of both restart captures differ and 276 RTL registers have no partner); goals (cells_removed 2: the revision ties left with no connection); record (no row yet); the restart simulation of its netlist passed
rev2-rtl-1,working tree on a26c71b (copy of rev2-dev-1's database with the two ack_sync nets renamed),sign-off rtl alone,,,,,,,rtl 3 of 6: with the acknowledge nets unnamed the captures' resets and 22 SRAM inputs differ; the check pairs the spare flops by the names of their output nets
rev2-rtl-2,working tree on a26c71b (copy of rev2-dev-1's database with the RTL's register names),sign-off rtl alone,,,,,,,rtl 7 of 7 once the sticky bits' and enables' output nets carry the RTL names (sticky[3] sticky[4] irq_enable[4] irq_enable[5]) and each request flop's Q a net named as the RTL register; 276 of 24175 compare points on random cycles as in the base
rev2-eco-14,working tree on 167888d with the fanout repair of c6b09ac,ECO stage complete,,,,,0,,68 spare cells taken (two buffers for write_enable_n and select_status); 81 nets with antenna guides; detailed route 0 violations; 0 antenna violations; 166 nets with changed wiring; not signed off (superseded by c6b09ac's names)
r15a,167888d (clean checkout),release 1.5 run (stopped),,,,,,,stopped during the base's global route when rev2-dev-1 found the fanout misses
r15b,c6b09ac (clean checkout),release 1.5 run (stopped),,,,,,,stopped during the base's global route when rev2-dev-1 found the rtl and cells_removed misses
r15c,a4ca0b9 (clean checkout),release 1.5 run (stopped),,,,,,,stopped during synthesis when the spare report's capacity items were found to fail make eco-signoff on the changed database
rev2-eco-15,working tree on a26c71b with the stage of a4ca0b9,ECO stage complete,,,,,0,,68 spare cells taken (31 named; 35 in place of named ones with covered or taken outputs; 2 fanout buffers); 81 of 172 nets routed again on antenna guides; detailed route 0 violations; 0 antenna violations; 170 nets with changed wiring (4 of them new nets without wires; 4 spare tie nets outside the round)
rev2-dev-2,working tree on c0cf866 (database of rev2-eco-15),sign-off of the change's configuration,0.514,0,0.053,,0,,SIGNOFF FAIL: 29 passed (equiv; rtl 7 of 7; electrical 19 of 19; slack 42 of 42; drc; lvs; antenna; crossings 14 of 14; goals: cells added/removed/moved/resized 0 and nets rerouted 166); failed frozen 19 of 20 (the exception named 4 nets without wiring) and record (no row for odp_slice_rev2); hold func slow/typ/fast +0.198/+0.106/+0.053 on a path of the change
rev2-frozen-1,682c9fd (database of rev2-eco-15),sign-off frozen and goals alone,,,,,,,frozen 20 of 20 with the corrected exception; cells added/removed/moved/resized 0; nets rerouted 166
r15d,c0cf866 moved to 682c9fd before the change's stage (clean checkout; not a release run),make signoff: base and change,0.514,0,0.053,,0,,base: final.odb final.gds final.v equal to release 1.4 (4f9b0d9251ff02dd 322a35b83dbab111 f6a5bef96428b17b) and SIGNOFF PASS odp_slice 30 passed; change: eco.odb equal to rev2-eco-15 (210604d088009cbe); SIGNOFF FAIL odp_slice_rev2 30 passed and record failed (no row); restart (RTL and netlist) reset_x clock_report reset_report passed; spare report: the 2 capacity items; check_floorplan --routed failed (10 wrapper flops looked up by instance name) and run_scan_shift failed (no chain table beside the changed database); make signoff exit 2
rev2-scan-1,working tree on 682c9fd (r15d's changed database),scan shift and floorplan check with the fixes,,,,,,,run_scan_shift with the base's chain table: SCAN PASS; check_floorplan --routed with output-net names: 0 of 135 wrapper flops missing and every target met on the changed database and on the base
rev2-record-1,682c9fd (r15d's checkout and changed database; not a release run),signoff run build/eco/odp_slice_rev2.toml --record,0.514,0,0.053,,0,,SIGNOFF PASS odp_slice_rev2: 30 passed; not applicable: rebuilt levels faults record; 15 figures written to runs/signoff.csv as rows odp_slice_rev2 (committed); --release not run
rev2-views-1,682c9fd (r15d's checkout and changed database),make eco-views,,,,,,,hand-off views of the changed database into build/views_rev2: layout read-back PASS 0 differences; timing read-back PASS 0 failures against build/signoff/rev2
r3-dev1,58f7900 (clean clone),make signoff (stopped in the clock tree),,,,,,,release 1.4's RTL with the restart status change; placed utilization 54.2 % on every placed cell; the tree step stopped with 'no clock mux on rclk': clock net repair had buffered the 2 mm RCLK port net after the tree builder moved the mux to its sinks; eba5b37 follows the buffer
r3-dev2,4bdd06e (clean clone),make signoff,0.200,0,0.070,0,0,,mended RTL: placed utilization 59.6 % (987455 um2 of cells); global route overflow 0; router violations 0; flow slack slow setup +0.200 and fast hold +0.070; sign-off: crossings failed (answer_err sampled err with no enable) and clocks failed (u_oclk_reset.u_reset_sync CLK slew 235.75 ps at typical against 150: the synchronizer sat at the west edge 1.6 mm from its leaves); slack 42 of 42; electrical 19 of 19; lvs; antenna; equiv; rtl pass; bench and gatesim not built (the bench still reached inside the design)
r3a,d8e245b (clean clone),make signoff (stopped at global route),,,,,,,stopped when r3-dev2's sign-off found the crossings and clocks misses
r3b,ae8240c (clean clone),make signoff (stopped after the ECO stage),-0.288,,0.073,0,0,,placed utilization 59.5 % (984234 um2), placed database equal to r3c's (918163d1916673cd); the OCLK and RCLK reset synchronizers moved beside their release flops; PCLK skew estimate after the tree 0.631 ns at slow (registers subtree 2.167 to 2.818 ns); route_hold: slow setup -0.031 before repair and -0.288 after the release tree buffers were sized for the global routes; router violations 0; ECO round needed (func slow setup and slew) and stopped in its shift session (12_fill_slow.spef: 579 changed nets named and 578 dropped), so it was rejected; stopped for r3c
r3c,1c3c0bd (clean clone; revision 3 run),make signoff,0.264,0,0.084,0,0,1129709,placed utilization 59.5 % (placed database equal to r3b's); global route overflow 0; router violations 0; ECO rounds clean; sign-off SIGNOFF FAIL 29 passed and record failed (release 1.4's figures recorded); clock report pass (PCLK skew 0.565 ns slow); reset report pass (PCLK datapath spread 1.047 ns slow); restart simulation RTL pass and netlist stopped on a merged probe net; other own scripts pass; final.odb 2689b5ccf2cccd8d final.gds 45bcec7704e15f64 final.v b72b46148e58bdd2
r3c-restart-netlist,2ba1b8c (r3c's final.v),python3 scripts/run_restart.py --netlist,,,,,,,RESTART PASS with probes from flop pins: PCLK and MCLK 10 detected restarts each; 6399 drive and 1132 state words; 0 errors
r3c-views,1c3c0bd (r3c's checkout and database),make views,,,,,,,layout read-back PASS 0 differences; timing read-back PASS 0 failures against build/signoff/full
r3c-record,e32ccc7 (r3c's checkout and database moved from 1c3c0bd; records documents bench and restart probes only),signoff run signoff/odp_slice.toml --record,0.264,0,0.084,0,0,1129709,SIGNOFF PASS odp_slice: 29 passed; not applicable: frozen rebuilt levels faults record; 15 figures written to runs/signoff.csv (committed); --release not run
r4,db60ca5 (clean clone; revision 4 RTL),make signoff,0.330,0,0.072,0,0,1133329,placed utilization 59.7 % (990174 um2 of cells); global route overflow 0; router violations 0; ECO rounds clean; sign-off SIGNOFF FAIL 29 passed and record failed (revision 3's figures recorded; excepted_endpoints 618 against 614); crossings 13 of 13; clock report FAIL (PCLK skew 0.639 ns slow: seven registers alone on level-7 branch nets from 1.938 ns; write FIFO leaves at 2.577 ns); floorplan check failed on the pending row of 59.5 %; restart simulation RTL and netlist pass; reset report; spare report; scan shift pass; final.odb fecb8d6af2a0e52d
r4s,0d4cf77 (r4's build folder copied; stages up to 12_fill reused),make final; make signoff,0.330,0,0.072,0,0,1133329,stage 12_skew moved 7 PCLK registers from branch nets to leaf nets and routed 14 nets (router violations 0; no other net changed); ECO rounds clean; sign-off SIGNOFF FAIL 29 passed and record failed (revision 3's figures recorded; excepted_endpoints 618 against 614); clock report pass (PCLK skew 0.575 / 0.462 / 0.395 ns); floorplan check pass with utilization listed (59.7 % placed; 64.7 % routed); restart simulation RTL and netlist pass; reset_x; reset report (PCLK datapath spread 1.197 ns slow); spare report; scan shift pass; final.odb 03e347ae56d5f241 final.gds 0f6f9046f22bf504 final.v 382b359fd9f8ad2e
r4s-views,0d4cf77 (r4s's checkout and database),make views,,,,,,,layout read-back PASS 0 differences; timing read-back PASS 0 failures against build/signoff/full
r4s-record,0d4cf77 (r4s's checkout and database),signoff run signoff/odp_slice.toml --record,0.330,0,0.072,0,0,1133329,SIGNOFF PASS odp_slice: 29 passed; not applicable: frozen rebuilt levels faults record; 15 figures written to runs/signoff.csv (committed); --release not run
r4-restart-seeds,01f4ec4 (revision 4 RTL),python3 scripts/run_restart.py --seed 1 to 10,,,,,,,RESTART PASS for each seed: 6083 to 6643 drive and 1061 to 1193 state words; PCLK loss detected 32 to 35 and MCLK 20 to 35 OCLK cycles after the last edge; reset release in cycle 263 on every return; 9 accesses met the link reset with the skew model; 0 errors; the same figures as revision 3's RTL
r5-restart-seeds,391029f (revision 5 RTL),python3 scripts/run_restart.py --seed 1 to 10,,,,,,,RESTART PASS for each seed: 6083 to 6643 drive and 1061 to 1193 state words; PCLK loss detected 32 to 35 and MCLK 20 to 35 OCLK cycles after the last edge; reset release in cycle 263 on every return; 9 accesses met the link reset with the skew model; 0 errors; the same figures as revision 4's RTL
r5-bench-rev4,e26c49b RTL with b041cff bench (ID_VALUE 0x0d54),Verilator build of the bench; +test=long_reset,,,,,,,BENCH FAIL: 172 checks failed in six of the 32 MCLK releases (31.6 to 40.7 ns after frame A started); slot 33 settled with FETCH_LATE and slot 42 served by frame A+1's stream; the same build on 6c983ac RTL: BENCH PASS; 248 us simulated
r5-function,b041cff (revision 5 RTL and bench),signoff run --only lock;design;bench;coverage;mutants -j 6,,,,,,,all five checks pass: bench 12 runs (19 of 19 items); lines 99.72 %; branches 98.95 %; mutants 29 of 30 and 18 of 20; survivors 17; 91; 102; mutant 15 (frame_synced stuck at 1) caught by long_reset
r5,6c983ac (clean clone; revision 5 RTL; revision 4's bench),make signoff,0.220,0,0.057,0,0,1134143,placed utilization 59.7 % (989835 um2 of cells); global route overflow 0; router violations 0; stage 12_skew moved 13 PCLK registers; ECO rounds clean; sign-off SIGNOFF FAIL 29 passed and record failed (revision 4's figures recorded; excepted_endpoints 638 against 618); mutant 15 (frame_synced stuck at 1) survived with the bench of this commit; clock report pass with MCLK skew 0.600 ns slow (0.5999: three MCLK registers on branch nets from 1.174 ns; earliest leaf sink 1.311 ns; latest 1.774 ns) and PCLK 0.364 ns; floorplan check pass with utilization listed; restart RTL and netlist pass; reset_x; reset report; spare report; scan shift pass; 105 min; final.odb 74f7d4414ff9102c
r5s,15351a1 (r5's build folder copied; stages up to 12_fill reused),make final; make signoff,0.220,0,0.057,0,0,1134143,stage 12_skew moved 13 PCLK and 3 MCLK registers from branch nets to leaf nets and routed 28 nets (router violations 0; no other net changed); ECO rounds clean; sign-off SIGNOFF FAIL 29 passed and record failed (excepted_endpoints 638 against 618); mutants 29 of 30 and 18 of 20 (mutant 15 caught by long_reset); clock report pass (PCLK skew 0.364 / 0.296 / 0.252 ns; MCLK 0.470 / 0.351 / 0.271 ns); floorplan check pass with utilization listed (59.7 % placed; 64.7 % routed); restart simulation RTL and netlist pass; reset_x; reset report (PCLK datapath spread 1.371 ns slow); spare report; scan shift pass; make signoff 43 min; final.odb 90d94db4b729bbdd final.gds 8b6b267085d66ffe final.v 585278cbeb40e9d2
r5s-views,15351a1 (r5s's checkout and database),make views,,,,,,,layout read-back PASS 0 differences; timing read-back PASS 0 failures; 5 min
r5s-record,15351a1 (r5s's checkout and database),signoff run signoff/odp_slice.toml --record,0.220,0,0.057,0,0,1134143,SIGNOFF PASS odp_slice: 29 passed; not applicable: frozen; rebuilt; levels; faults; record; runs/signoff.csv written; 41 min
r6,15351a1 (clean clone),make signoff,0.220,0,0.057,0,0,1134143,every stage from synthesis; placed; routed; filled and final odb; GDS and netlist with the same digests as r5s (final.odb 90d94db4b729bbdd final.gds 8b6b267085d66ffe final.v 585278cbeb40e9d2); sign-off SIGNOFF FAIL 29 passed and record failed (excepted_endpoints 638 against the 618 that its checkout still held); every project script passed (utilization listed); 114 min
