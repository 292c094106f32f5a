run,date,commit-or-worktree,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,note
place-01,2026-12-20,fd2e865,detailed placement,-352.1,-591754,-6.3,0.41% tiles (placer estimate),not run,9182,"first full RTL, NUM_CONTEXTS 4; 60,991 cells at synthesis; worst paths on the MEM stall into every pipeline enable"
place-02,2026-12-20,257e081,detailed placement,-295.2,-429701,-11.3,0.43% tiles (placer estimate),not run,8101,"NUM_CONTEXTS 3; 53,049 cells at synthesis; worst paths on the MEM stall and the load data into the WB vector operands"
place-03,2026-12-20,3dad54f,detailed placement,-265.2,-212526,-8.8,not read,not run,12782,"store-buffer compare in EX, registered store bound, multiplier off the bypass, generator update per context; 57,372 cells at synthesis; every worst path starts at the MEM address"
place-04,2026-12-20,b7c7925,detailed placement,-141.8,-11500,-11.4,not read,not run,12723,"MEM address compares, valid lookup and store-buffer compare registered in EX, LRU touched one cycle late; worst paths now the west handshake into the register read, the EX address into the youngest store-buffer entry, and the multiplier sum"
place-05,2026-12-20,5aa71b0,detailed placement,-240.8,-40082,-9.2,not read,not run,12812,"youngest store-buffer entry chosen in MEM, entered count successor registered, HALTED from a registered idle flag; the MEM half-select bit now drives the row multiplexer of both ways through four buffer levels"
place-06,2026-12-20,e34e7c9,detailed placement,-117.8,-10869,-7.5,not read,not run,12799,"one-hot word select per macro; best placement so far; 81 endpoints below -55 ps, all in the two multiplier stages and the EX bypass into the ALU and address adder"
route-02,2026-12-20,5aa71b0 (flow 0412b31),detailed route (first pass),-112.3,-8675,+15.0 (repaired),0,24509 after the first pass,,"clock tree with macro taps, one setup pass then hold; 9,458 hold buffers; clock skew 151 ps"
cts-trial-01,2026-12-20,e34e7c9 (placement of place-06),clock tree (no repair),,,,,,,"macro clock pins through own BUFx12f one stage above the leaf: flop skew 51.7 ps against 149.8 ps in route-02"
route-03,2026-12-20,e34e7c9 (flow 5df1136),global route,-69.5,-6053,+15.0 (repaired at the tree),0,not run,,"macro clock buffers: skew 51.8 ps, insertion 295.4 ps; M2 demand -22% with adjustment 0.5"
place-07,2026-12-20,0e69968,detailed placement,-300.0,-56126,-7.0,not read,not run,,"carry-save multiplier and DE bypass selects; 57,142 cells at synthesis; the placer's routability mode inflated cells in 11 rounds and spread the stall, intake and decode logic"
place-08,2026-12-20,0e69968 (routability mode off),detailed placement,+10.0,0,-5.0,not read,not run,,"goal of -55 ps met; RTL freeze; outline fixed at 184.68 x 115.56 um"
hold-01,2026-12-20,7dab7a1 (placement of place-06),clock tree (hold repair only),,,,,,,"hold buffers by cause on one tree: 6,674 old flow; 1,592 with leaf-ordered chains; 4,331 with a 10 ps margin; 599 with all three fixes"
cts-trial-02,2026-12-20,7dab7a1 (placement of place-06),clock tree (no repair),,,,,,,"gate tree clustered 4 per buffer over 84 um: smaller gate clusters, larger register clusters and the leaf balance take the skew from 41.1 to 20.6 ps on the bare tree"
ir-place-01,2026-12-20,7dab7a1 (placement of place-06),placement and clock tree,,,,,,,"static IR estimate before routing: VDD 2.79%, VSS 2.57% of 0.7 V with the tree, worst at the queue register-file macros; grid kept at 5.4 um"
route-04,2026-12-20,0e69968 (flow a66a563),detailed route (stopped in the second pass),+0.7,0,+10.1 (repaired),0,"20,369 after the first pass",,"626 hold buffers (0.75%); skew 45.0 ps, port registers within 26.8 ps; 12,744 violations on M2; stopped for cell padding and higher M2/M3 adjustments"
route-05,2026-12-20,0e69968 (flow a66a563 with cell padding 1),global route (stopped),-1.8,-4.7,+11.0,"overflow left after three rounds",not run,,"cell padding spread the tiles to 48-58% but global routing could not clear its overflow, with M2/M3 adjustments 0.6/0.45 or 0.5/0.35; not kept"
route-06,2026-12-20,0e69968 (flow a66a563; router bounded at three passes),final database and GDS; full sign-off run,-2.2,-2.6,-5.1,0,"2,376 router violations; 49 deck errors",8457,"SIGNOFF FAIL: 22 passed, failed routing, drc, lvs, slack, clocks, electrical; IR VDD 2.90% VSS 2.63%; 626 hold buffers (0.75%); skew 53.6 ps"
route-07,2026-12-20,0e69968 (flow 6ad6247 with trial settings),first detailed pass (padB); global route (adj),,,,0,"20,466 after the first pass (padB)",,"padding of the pin-access masters leaves the first pass at route-04's count; moving global-route capacity from M2/M3 to M5-M7 takes a third of the M2 demand up with no overflow; padA stopped in global routing"
route-08,2026-12-20,0e69968 (flow c881e7f; closing stage of b827a07 and 621b6e8),final database and GDS; full sign-off run,+1.9,0,+5.9,0,"router 2,207 after two passes, 18 after the closing stage; sign-off 21,249 router-rule and 16,021 deck violations",8475,"SIGNOFF FAIL: 22 passed, failed slack (an empty pending row), open routing, drc, lvs, clocks, electrical; IR VDD 2.90% VSS 2.63%; 43 pins over 150 ps; clock pin slew 68.7 ps at TT"
b0-01,2026-12-20,b827a07 on route-08's database,B0 final database and GDS; sign-off run,-36.5,,+2.1,,"inherits route-08's",,"SIGNOFF FAIL: setup missed after the transition buffers; 88 pins over 110 ps; frozen group passes; 85 cells added, 82 moved"
extract-patches-01,2026-12-21,57fc3c8,analysis sessions on route-08's routed database,,,,,,,"extract_parasitics drops the router's patch rectangles (116,023 to 584); holding and releasing wires keeps them"
route-09,2026-12-21,0e69968 (route-08's detailed route; closing stage of 57fc3c8 to ddcbb75),final database and GDS; full sign-off run,+3.2,0,+3.0,0,"router 18 after the first closing round, 3 after the fourth; sign-off 925 router-rule, 205 deck errors, 3 shorts",8475,"SIGNOFF FAIL: 23 passed, open routing, drc, lvs; slack, electrical and clocks met; IR VDD 2.90% VSS 2.63%; clock skew 54.8 ps slow (own check)"
b0-02,2026-12-21,6ab7ac0 on route-09's database,B0 routed and extracted; Vt session crashed,-70.3,-3823.6,+2.1,,"router 11",,"flow SDC figures: setup lost behind buffers put after the driver (worst load 224.3 ps); 93 cells added, 97 moved; not signed off"
b0-03,2026-12-21,9b86244 on route-09's database,B0 final database and GDS; sign-off run,+0.6,0,+2.1,,"router 11; sign-off 1,148 router-rule, 241 deck errors, 12 shorts, 29 open nets",8500,"SIGNOFF FAIL: the Vt session's incremental global route removed the wires of 29 nets; 22 pins over 110 ps; 0.15% added, 0.16% moved (flow SDC figures for slack)"
b0-04,2026-12-21,5ec3f52 on b0-03's database,B0 final database and GDS; sign-off run,-1.1,-1.1,+2.1,,"router 0 on the 29 nets; sign-off 1,170 router-rule, 244 deck errors, 12 shorts",8500,"SIGNOFF FAIL: 23 passed, open slack, electrical (27 pins over 110 ps, worst 151.4 ps), routing, drc, lvs; frozen passes"
route-10,2026-12-21,main ddcf2cf on route-09's closing-stage database (own router script; not committed),detailed route pass 3 of an own schedule; stopped,,,,,"router 38,899 / 20,988 after two passes over every net; 17,762 at half of the third",,"route-09's cells routed again from their guides with an own pass schedule: did not converge (stock passes on route-08: 18,344 / 2,207); drt::check_drc on route-09: 1,703 markers, 2,217 with the other wires held"
b0-05,2026-12-21,f387fb7 on route-09's database,B0 final database and GDS in three rounds; sign-off run,+6.3,0,+2.1,,"router 15 / 0 / 0 / 0 / 0 in its five steps; sign-off 1,160 router-rule, 247 deck errors, 4 shorts",8505,"SIGNOFF FAIL: 24 passed; slack failed only on its stale pending row; electrical (2 pins over 110 ps, worst 133.2 ps), routing, drc, lvs open; frozen passes; 0.23% added, 0.17% moved"
signoff-01,2026-12-21,08fea2d to route; c20f66f from the closing stage,A0 final database and GDS; sign-off run; B0 ECO,+3.2,0,+3.0,0 on every layer,"router 18,344 / 2,207 after two passes; closing stage 1; sign-off 941 router-rule, 212 deck errors, 1 short",8476,"first make signoff from an empty build/: closing stage killed for memory at 14 threads in the router eighth pass, resumed at c20f66f with seven passes; SIGNOFF OPEN, 24 passed, routing, drc, lvs open; own checks pass but the clock tree (54.9 / 319.7 ps slow)"
signoff-01 B0,2026-12-21,c20f66f on signoff-01's A0 database,B0 final database and GDS in three rounds; sign-off run,+5.6,0,+2.1,,"sign-off 1,160 router-rule, 251 deck errors, 2 shorts",8503,"SIGNOFF OPEN: 24 passed; electrical (2 pins over 110 ps, worst 133.1 ps), routing, drc, lvs open; frozen passes; 0.22% added, 0.16% moved; 92.6 min at 9 threads inside make signoff"
route-11,2026-12-21,8af0fc1 on signoff-01's global route (08fea2d); final stage by hand,A0 final database and GDS; sign-off run,+8.0,0,+8.5,0 on every layer (signoff-01's global route),"router 18,803 / 2,202 / 1,708 / 48 / 2 / 2 / 0 in seven passes (204.7 min at 12 threads, peak 25.5 GB); sign-off 0 router-rule violations, 0 deck markers, 0 shorts and opens",8509,"SIGNOFF FAIL: 23 passed; electrical fails on the port ahb_hrdata[16] (203.6 ps, its buffer 35 um from the pin); routing, drc and lvs pass but for their stale pending rows; post-route round stopped on a Tcl error; clock tree 43.9 / 307.4 ps slow (own check)"
density-01,2026-12-22,51f22b5 with PLACE_DENSITY 0.56 (worktree; not committed),route-prep (global route with the closing edits); stopped before the detailed route,+3.9 (estimate),0,+12.0 (fast; estimate),0 on every layer,not run,,"placed WNS -24.7 ps against +7.0 at 0.62; wire length 595,730 um against 583,800; tiles at 70-80% cell density 12 to 1, at 17-19 pins per um2 19 to 4; the router's first pass not run"
route-12,2026-12-22,3be4d81 to the detailed route; 51f22b5 from the post-route round (same inputs) on signoff-01's global route (08fea2d),A0 final database and GDS; sign-off run; views,+3.4,0,+9.2,0 on every layer (signoff-01's global route),"router 18,613 / 2,502 / 1,649 / 24 / 3 / 3 / 0 in seven passes (182.2 min at 12 threads, peak 26.1 GB); post-route round: no edit; sign-off 0 router-rule violations, 0 deck markers judged, 0 shorts and opens",8509,"SIGNOFF PASS: 27 passed; worst transition 143.9 ps; clock tree 44.5 / 308.0 ps slow (own check, listed miss); make signoff-resume from the global route"
signoff-02,2026-12-22,7ab3968 with the edits of b6455d1 and b024d47 and PLACE_DENSITY 0.56 and route_threads 14 (the content of the commit that records it),make signoff from an empty build: A0 and B0 with sign-off runs own checks and views; B0 sign-off repeated and release runs after it,+3.0,0,+6.0,0 on every layer,"router 17,029 / 2,059 / 1,289 / 25 / 4 / 4 / 0 in seven passes (47.8 min at 14 threads, peak 25.0 GB); post-route round: no edit; sign-off 0 router-rule violations, 0 deck markers judged, 0 shorts and opens",8545,"A0 SIGNOFF PASS 27 passed; B0 SIGNOFF FAIL in the make on its stale pending row alone, SIGNOFF PASS 28 passed once removed; release runs SIGNOFF PASS 29 and 30 passed; make signoff 1 h 58 min; clock tree 59.6 / 337.8 ps slow (own check, listed miss)"
signoff-03,2026-12-22,f27a748,"release 1.0: make signoff from an empty build in a clean checkout: A0 and B0 with sign-off runs, own checks, views and release runs",+3.0,0,+6.0,0 on every layer,"router 17,029 / 2,059 / 1,289 / 25 / 4 / 4 / 0 in seven passes (53.3 min at 14 threads, peak 25.9 GB); post-route round: no edit; sign-off 0 router-rule violations, 0 deck markers judged, 0 shorts and opens",8545,"A0 SIGNOFF PASS 28 passed, release SIGNOFF PASS 29 passed; B0 SIGNOFF PASS 29 passed, release SIGNOFF PASS 30 passed; make signoff 2 h 29.9 min; every figure equal to signoff-02; clock tree 59.6 / 337.8 ps slow (own check, listed miss)"
spares-01,2026-12-23,3816a76 with the spare-cell step and the scan order and hold-buffer edits (the content of the commit that records it),"A0 and B0 with spare cells: make signoff-resume from placement on; sign-off runs of A0 and B0 and A0 release run",+7.6,0,+9.8,0 on every layer,"router 17,067 / 2,152 / 1,116 / 24 / 3 / 2 / 2 / 0 in eight passes (58.0 min at 14 threads, peak 27.0 GB); post-route round: 1 resize; sign-off 0 router-rule violations, 0 deck markers judged, 0 shorts and opens",8691,"44 islands, 1,496 spare cells, 157.8 um2 (1.82% of cell area); A0 SIGNOFF PASS 27 passed, release SIGNOFF PASS 28 passed; B0 SIGNOFF PASS 28 passed (setup +8.1, hold +4.9 ps); lock not compared (copy); B0 release run not made (own checks of the copy)"
b1-02,2026-12-23,7c0f723 with eco/b1.tcl and flow/b1.mk (the content of the commit that records it),"B1 in metal alone on spares-01's B0: make b1, make b1-synth, sign-off run",+8.1,0,+4.9,not run (incremental),"router 31 / 4 / 4 / 0 in 22 min at 4 threads, peak 21.4 GB; sign-off 0 router-rule violations, 0 deck markers judged, 0 shorts and opens",8712,"SIGNOFF PASS scp_b1 29 passed; 15 spares of island 0 used (2.1 to 6.2 um from the join), 30 nets changed (sign-off: 33 rerouted), 0 cells added, moved or resized; stage 27.6 min"
b1-03,2026-12-23,f32862c (stage script read while being edited),"B1 on spares-01's B0: make b1, stopped after the detailed route",not run,not run,not run,not run (incremental),"router 31 / 4 / 4 / 0 in 25 min at 4 threads",not run,"failed at line 581 of a half-edited working copy of eco/b1.tcl (invalid command name before,) after writing 6_1_fill.odb; build/b1 keeps b1-02's results"
signoff-04,2026-12-23,0a35498,"release 1.1: make signoff from an empty build in a clean clone: A0 and B0 with spare cells and B1 in metal alone, with sign-off runs, own checks, views and release runs",+7.6,0,+9.8,0 on every layer,"router 17,067 / 2,152 / 1,116 / 24 / 3 / 2 / 2 / 0 in eight passes (54.3 min at 14 threads, peak 25.5 GB); post-route round: 1 resize; B1 router 31 / 4 / 4 / 0 in 22 min; sign-off 0 router-rule violations, 0 deck markers judged, 0 shorts and opens for A0, B0 and B1",8691,"A0 SIGNOFF PASS 28 passed, release 29; B0 SIGNOFF PASS 29 (setup +8.1, hold +4.9 ps), release 30; B1 SIGNOFF PASS 29 (setup +8.1, hold +4.9 ps, 15 spares, 33 nets rerouted, 0 cells changed), release 30; make signoff 3 h 1.6 min; figures equal to spares-01 and b1-02; clock tree 64.4 / 332.0 ps slow (own check, listed miss)"
signoff-05,2026-12-23,f2baad1 (stages) / c58e32c (sign-off),"the mended RTL laid out again: A0 from synthesis to its final database, its sign-off run and own checks; B0, B1, views and release runs not made",+7.8,0,+7.6,"0 on every layer (27 extra congestion iterations)","router 18,670 / 2,246 / 1,427 / 32 / 1 / 1 / 0 in seven passes (190 min at 14 threads on a slower machine, peak 25.8 GB); post-route round: -10.0 to +6.9 ps, 1 buffer, 3 resized; sign-off 0 router violations, 0 deck markers judged, LVS clean",8823,"A0 SIGNOFF FAIL 27 passed: electrical (16 pins of clock net clknet_2_0_0_core_clk, one BUFx12f with 17 sinks, worst 283.9 ps fast, pending) and record (new layout, run without --record); own checks 11 passed, 2 listed misses; credit_path 358.7 ps (budget 450); placed WNS -70.6 ps"
signoff-06,2026-12-24,8d6c842,"the clock tree's slow nets relayed (clock-tree stage and route-prep) and route-prep's second repair round; A0 from its clock-tree stage in this checkout's build, then make signoff-resume: B0, B1, sign-off, own-check and view runs; A0's release run",+8.5,0,+4.1,"0 on every layer (24 extra congestion iterations)","router 18,865 / 2,135 / 1,505 / 28 / 1 / 1 / 0 in seven passes (81.9 min at 14 threads, peak 25.9 GB); post-route round: 12 cells added, 1 resized; sign-off 0 router violations, 0 deck markers judged, LVS clean for A0, B0 and B1",8892,"A0 SIGNOFF PASS 28 passed, release 29; B0 SIGNOFF PASS 29 (setup +5.1, hold +5.0 ps at 10 ps, 0.25% added, 0.08% moved), release SIGNOFF PASS 30 (by hand); B1 SIGNOFF FAIL 28 passed: electrical, one net at 111.3 ps over 110 at the slow corner (pending); credit_path 335.0 ps; clock tree 55.4 / 329.3 ps slow (own check, listed miss); two earlier routes of this run stopped (runs/signoff-06.rst)"
signoff-07,2026-12-24,d9d7735,"B1 made again on signoff-06's B0 with the B1 stage's transition rounds; B1's sign-off, own-check, view and release runs; a make signoff on a clean clone stopped (router killed for lack of memory beside the B1 stage)",+5.1,0,+5.0,"not applicable (incremental reroute of the changed nets)","B1 router 64 / 3 / 0 (change) and 6 / 0 (transition round 1); sign-off 0 router violations, 0 deck markers judged, LVS clean",8910,"B1 SIGNOFF PASS 29 passed, release SIGNOFF PASS 30 (lock and record compared); transition round 1 gave spare_i00_bufx4f_0 6 of the 7 loads of _008147_ (111.3 ps before), round 2 found no pin over 110 ps (worst 109.9 ps); 16 spares used; own checks 12 passed, 2 listed misses; release 1.2 with signoff-06's A0 and B0"
