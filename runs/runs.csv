run,commit,level,stage,setup_wns_ps_ss,setup_tns_ns_ss,hold_wns_ps_ff,overflow,drc,area_um2,cells_synth,note
1,uncommitted tree before b826c11,odtu_slice,placement,-252.9,-813.4,-12.4,not routed,not routed,11689,74537,first slice placement; no setup repair
1,uncommitted tree before b826c11,odtu_top,synthesis,,,,,,,96173,top did not finish global placement
2,36e5f33,odtu_slice,placement,-98.5,-0.299,-5.9,not routed,not routed,11587,73615,worst func path -19.7 ps (mf_tx_sof); scan_out in flow mode -98.5
2,36e5f33,odtu_top,placement,-390.1,-909.4,-12.2,not routed,not routed,114451,108839,top own logic; 78.7% in the top region; worst tx store SRAM wen_in and rx store sel_row
6,2a05501,odtu_slice,detailed route (stopped),-32.7,,-9.2,0,"26,695 after first pass",13505,73615,global route at the platform's 25% on every layer; detailed route stopped in its second pass (27 min a pass; 28 GB)
6,50099cc,odtu_slice,GDS,-16.1,-0.038,-5.7,0,0,13505,73615,sign-off timing with extracted parasitics; 84661 cells after the tree and repair; 60% utilization
7,50099cc,odtu_slice,sign-off,-16.1,-0.038,-5.7,0,0,13505,73615,SIGNOFF FAIL; layout checks pass; timing misses at input port registers; bench faults stop power and IR
8,dec91b4,odtu_top,placement,-632.2,-1283.7,-12.1,not routed (placer estimate 13.8% of tiles over),not routed,114238,107833,90 um top region; routed slice views with ideal top clock; floorplan check fails chain 19 trace
9,b65b8a5,flat,slice GDS of run 6 with a tree trial on the top placement of run 8,-699.9,-1304.957,-487.0,not routed,not routed,,,"flat timing and clock report on older RTL; estimates; slice registers 45 to 71 ps before the top's at SS; axi_clk tree 724 ps early"
10,ccb1da6,odtu_slice,placement,-370.2,-296.1,-9.4,not routed,not routed,12856,85256,RTL misses by up to 370 ps in u_tx_fetch (parked) and u_rx_stage (issue_ptr to a clock gate); 2528 endpoints fail; 49% utilization
10,960d51e,odtu_slice,clock tree,-318.1,-310.3,-8.3,not routed,not routed,14393,85256,15 um gate clusters and BUFx12 tree; mean arrival 382 ps at SS; 8998 hold buffers; 55% utilization
11,960d51e,odtu_slice,global route,-321.6,-359.8,-7.0,0,not routed,14428,85256,9361 hold buffers in all; inputs miss at txr_rdata (setup -11.5 ps at SS and hold -7.0 ps at FF) and scan_out misses by 102 ps; 55.1% utilization
11,960d51e,odtu_slice,detailed route (running),,,,0,"1,769 after pass 2",,85256,third detailed route in its fourth pass; peak 30.1 GB in pass 1 against the 26 GB budget; cause of the memory open
17,7d6f04d,odtu_top,synthesis,,,,not placed,not placed,,124660,unplaced STA of the flow netlist (make top-logic-timing); worst store path 718 ps arrival (1087 at 9b93e28); worst slack +145 ps at fab_tx_trib; run 20
18,57e5dfd,odtu_slice,global placement,,,,not routed,not routed,10457,63509,41.7% at global placement; 54739 cells without buffers and ties (76042 at 51a8247); rx retry FIFO without word data and AND-OR reads of slot and entry fields; timing not run through the flow
19,bdb16c9,odtu_top,synthesis,,,,not placed,not placed,,113529,per-module count and logic rework of the stores (run 19); 119872 at ccb1da6; unplaced STA of the netlist only
20,ccb1da6 with 9e46c83,odtu_top,placement,-795.7,-2200.5,-12.2,"trial global route still overflowing after 6 extra iterations (12,634 or more edges at the fifth)",not routed,131057,119872,density 0.60; cells gathered at slices 1 to 3; placed slice views
20,7b0b859,odtu_top,placement,-917.1,-2555.0,-12.5,"trial global route: 3,309 edges at the fifth extra iteration, 2,754 at the tenth, around the rx context",not routed,131216,119872,density 0.45 and clock and scan pins east of the slices; placed slice views
21,299c325,odtu_top,clock tree,-955.3,-3151.1,-165.3,not routed,not routed,,119872,"slice views from its tree; clk mean 907 ps at SS; axi_clk chain leaves 11.4 ps; hold repair stopped at -137 ps (TNS -114 ns) after 2,306 buffers; worst of both corners"
21,3515b26 (reverted in da38d17),odtu_top,placement,-881.6,-2467.0,-14.8,"trial global route: 11,974 or more edges at the fifth extra iteration, around the moved rx context",not routed,131230,119872,contexts in the gap between banks 1 and 2; placed slice views
23,16018f5,odtu_top,placement,-579.2,-1078.3,-10.9,not routed,not routed,131974,125324,store rework of run 17 placed; 285.12 x 626.4 um die; worst ends u_tx_store.done_q
23,892a388,odtu_slice,placement,-99.3,-11.3,-8.3,not routed,not routed,10899,63588,resized core 162.432 x 135.81 um; floorplan check 49.4%; worst scan_out[2]; functional -64.4 ps at u_rx_stage.state
30,3544dde,odtu_slice,bench and mutants,,,,not routed,not routed,,,"bench 111 s in sign-off (was 121 s); mutants 25 of 30 and 16 of 20 (were 24 and 14), 1,814 s at -j 3"
30,3544dde,odtu_top,bench and mutants,,,,not routed,not routed,,,"bench 119 s in sign-off (was 151 s); mutants 19 of 30 and 13 of 20 (were 18 and 13), 5,397 s at -j 3"
24,67be707,odtu_top,placement,-722.7,-673.8,-12.7,not routed,not routed,115178,126682,first placement in the 278.64 x 577.8 um die; worst ends u_tx_store.done_q; about 900 ps of the worst path in buffers and wire; axi_clk +329 ps
24,uncommitted band floorplan on 67be707,odtu_top,global placement,-553,,,not routed,not routed,,126682,store bands with a placement blockage over the channels; detailed placement stopped (DPL-0033; 201 taps outside rows); slack before legalization
25,cee717d with 7256bcb,odtu_top,placement,-355.2,-174.7,-11.9,not routed,not routed,115330,125392,store bands at density 0.60 and one-hot row lookups; worst ends u_tx_store.done_q from enable_q; axi_clk +220 ps
26,16d22d7,odtu_top,placement,-255.8,-93.0,-10.3,"trial global route: 20,000 or more edges (10,000 each way) at the tenth extra iteration, total overflow 54,140 or more, in and above the tx band",not routed,115347,127230,enable and line status after the row select; worst u_tx_store.assigned_q to done_q; axi_clk +33 ps
34,892a388,odtu_slice,global route (try 1),-136.0,-19.5,-3.1,"about 44,000 (not converging)",not routed,,63588,clock gate enables to -151 ps before repair; 7320 hold buffers; overflow in the strips beside the staging pairs
34,434b391 with 82bd810,odtu_slice,global route (try 7),-48.8,-5.9,-4.0,0,detailed route running,,63996,pairs a fifth across on the core's edges; 320 gates; hold margin 3 ps (3543 hold buffers); clock nets without NDR; detailed route peak 8.4 GB with jemalloc
35,434b391 with 82bd810,odtu_slice,routed and signed off (FAIL: slack),-37.9,-2.0,-10.8,0,0,11976,63992,"output setup -47.0 ps at scan_out[3]; hold -5.8 ps SS and -6.6 ps TT at input ports; power 33.9 mW; IR 0.94% VSS; utilization 54.3%"
40,00ba1ea,odtu_slice,bench,,,,not routed,not routed,,,"tx restart and retry order fixed; 12 runs pass, 138 s in sign-off at -j 2; tx_skew and tx_starve pass at phase delays 0 to 600 (tx_skew failed from 100, tx_starve at 100); tx_gbps 418.84"
40,00ba1ea,odtu_top,bench,,,,not routed,not routed,,,"12 runs pass, 145 s in sign-off at -j 2; bench_tx_gbps 418.84, bench_rx_gbps 414.59"
44,452904d,odtu_top,placement,-258.9,-194.3,-9.4,not routed,not routed,115776,131418,"tx store marks a cycle after the check, scanner mask register, context access fields and flush counts in own flops; worst fab_tx_trib to beat_same (met in run 26); func -258.9 ps / -71.7 ns; mf_tx_start_q to mark_cleared_q -171 ps; slice views of run 26"
44,5de4b69,odtu_top,placement,-166.1,-244.4,-10.3,not routed,not routed,115428,131358,"flow mode led by scan_mode into the synchronous resets; func -163.8 ps / -29.9 ns (741 ends), worst fab_tx_trib to beat_same, scanner loop -102 ps; axi_clk +115 ps; slice views of run 26"
36,434b391 with f16f9b1,odtu_slice,ECO placement (try 11; detailed route stopped with DRT-1231),-44.4,-1.48,-8.7,"0 (global route of 2,795 changed nets)",not routed,,,"session timing on the routed slice's SPEF with placement estimates on changed nets: 100 input buffers at their pins, 276 resized and 11 cloned, 135 hold buffers; setup repair without buffer moves (resizer crashes); TT hold -3.7 ps"
42,58cc30b,odtu_slice,bench and mutants,,,,not routed,not routed,,,"bench passes, 1,518,634 cycles (was 1,516,584); mutants 28 of 30 and 17 of 20 (were 25 and 16), 4,529 s at -j 1"
42,d54ed12,odtu_top,mutants,,,,not routed,not routed,,,"run 30's bench on main's RTL: mutants 19 of 30 and 14 of 20, 8,146 s at -j 2; not rerun with the bench of 58cc30b, whose bench check passes at the top"
37,16d22d7 with 3a4f44a,odtu_top,clock tree (first pass),-387.4,-1660.7,-11.7,not run,not routed,117093,127230,"region 140 um at density 0.48; slices on the macro tree: clk 430 to 900 ps; 62 of 265 clock gates miss their enable (worst -614 ps); 11,789 hold buffers"
37,5b1a046 with 877bc97,odtu_top,global route (second pass),-386.4,-731.0,3.0,"123 at the 20th extra iteration (2,857 at the 5th)",not routed,117093,131689,"slice clock trunks, pins within 8 ps of their target; top registers 773 to 874 ps; late-enable groups without clock gates; 7,147 hold buffers"
38,5b1a046 with b39cd29,odtu_slice,routed and signed off (FAIL: electrical without a row; open: slack and mutants),-61.5,-5.2,-11.5,0,0,12237,65315,"outputs -22.3 ps; hold -5.6 ps SS and -7.1 ps TT; slew 22 pins over 320 ps at SS; power 34.2 mW; IR 0.97% VSS; utilization 55.5%; mutants 25 of 30"
46,5b1a046 with 09051b1,odtu_slice,ECO routed (flow variant eco; sign-off without bench coverage mutants gatesim rtl),-70.3,-6.48,-2.7,9 overflowed edges before detailed route,0,12321,65315,"not adopted: setup worse inside the tx fetch logic (parked[60]); outputs +8.8 ps; hold -9.0 ps SS and -1.8 ps TT (7 endpoints, txr_rdata); slew 21 pins, worst 376 ps; IR 0.97% VSS; 203 input buffers moved, 574 hold buffers; detailed route 0 violations on its third try"
50,147ace9,odtu_top,mutants,,,,not routed,not routed,,,"run 42's bench on the RTL of 147ace9: mutants 17 of 30 and 14 of 20, 6,122 s at -j 2"
50,36e2fc1,odtu_slice,bench and mutants,,,,not routed,not routed,,,"tx_starve gives trib 27 three slots and bounds late writes after the release; bench passes, 1,518,494 cycles; mutants 26 of 30 and 18 of 20 (were 25 and 18), 1,820 s at -j 3"
45,6b3bb51 with 89fbeb1,odtu_top,global route (stopped after the 15th extra iteration),-369.8,,3.0,"1,683 at the 15th extra iteration (4,356 at the 5th, 2,099 at the 10th)",not routed,117712,136506,"store bands with 8.1 um gaps kept free of cells; placed -301.9 ps / -190.4 ns; 7,598 hold buffers; top registers 783 to 817 ps (10th to 90th percentile); overflow over the tx band's west column, where only M6 crosses; hold in the flow's own figure"
45,6b3bb51 with f2bf469,odtu_top,global route (stopped after the 5th extra iteration),-375.4,-429.8,3.0,"10,574 at the 5th extra iteration",not routed,117410,136506,"flow variant gap: bands with 16.2 um gaps; placed figures; 7,889 hold buffers; overflow over the tx column's macros and over the slices' east halves"
47,6b3bb51 with columns layout,odtu_top,placement and trial global route (no tree),-382.2,-367.4,,"1,493 after 10 extra iterations (3,016 at the 5th) in the trial without tree; 1,864 at the 10th (3,129 at the 5th) in the flow's global route after the tree",not routed,117232,136506,"flow variant cols: one SRAM column a store at mid-height; HPWL 2.58 m; overflow on M4 and M6 along the rx column's lower half; tree: 6,359 hold buffers, top registers at 725.5 ps"
52,f2bf469,odtu_top,mutants,,,,not routed,not routed,,,"run 50's bench on the RTL of f2bf469: mutants 17 of 30 and 14 of 20, the survivors of run 50, 3,205 s at -j 4"
52,2448295,odtu_top,bench,,,,not routed,not routed,,,"skew reads the rx alarm early in the first late multiframe and jc_errors sends Cm with bit 6 set through every slice; bench passes at both levels, 1,518,510 cycles; mutant 19 caught in a single-mutant run, full mutant check not rerun"
48,b815d99,odtu_top,placement and trial global route (stopped after the 5th extra iteration),-1164.9,-1434.6,,"20,000 or more at the 5th extra iteration (total overflow 52,212), trial without tree",not routed,119110,136506,"flow variant spread: each store bank's pair beside its slice; row logic spread over the full height (u_rx_store.awaited_q)"
56,10e5c65,odtu_top,synthesis,,,,not placed,not placed,,141770,"rx store: enable after the gathers, readiness a cycle ahead, second spare entry, refusals per slice; tx scanned row one-hot; from run 55's placed groups (func -185.6 ps / -107.6 ns); unplaced worst fab_tx_trib to beat_same 839 ps, in the stores sel_ready_q 578 ps; 12 bench runs pass, port outputs hashed equal to 66c5b1c"
55,66c5b1c (rowsA: rows at 33% and 67%),odtu_top,placement and trial global route (no tree),-244.2,-130.6,,0 after 10 extra iterations (113 at the 5th; 1 at the 10th),not routed,116312,136506,"flow variant rowsA: each store's SRAMs in one row; run 45's synthesis; trial wire length 2.79 m"
55,66c5b1c (rowsB: rows at 38% and 62%),odtu_top,placement and trial global route (no tree),-185.6,-134.6,,0 (5 at the 5th extra iteration),not routed,116461,136506,"flow variant rowsB, now the default; worst u_rx_store.cleared_q; trial wire length 2.87 m in 5 min 38 s"
55,dde3aac,odtu_top,tree and global route,-232.7,-554.8,,0 after 4 extra iterations,not routed,,136506,"flow variant rowsB: 6,468 hold buffers at the tree, 984 and 128 slew buffers after global routing; hold at SS -26.3 ps (u_tx_store.lines_q[251]/SI); wire length 2.94 m"
54,772167e,odtu_top,mutants,,,,not routed,not routed,,,"bench of 772167e before this run's checks: mutants 18 of 30 and 14 of 20, 3,758 s at -j 3"
54,6305cc9,odtu_top,mutants,,,,not routed,not routed,,,"core_reset, line_loss, cm_change and wrap catch mutants 20, 13, 26, 11 and 9: 23 of 30 and 14 of 20, 2,689 s at -j 4; bench passes at both levels, 1,547,742 cycles"
54,6305cc9,odtu_slice,mutants,,,,not routed,not routed,,,"shared bench of this run: 26 of 30 and 18 of 20, run 50's survivors, 1,487 s at -j 4"
57,4dcae5a (run 56's RTL),odtu_top,placement,-391.6,-202.1,,not routed,not routed,117717,141770,"flow variant r56 in the row layout; worst u_rx_store.u_queue.head_onehot[76]; main goes back to the RTL of 5de4b69"
53,5b1a046 with f39edaa,odtu_slice,ECO routed (flow variant eco2; sign-off without bench coverage mutants gatesim rtl),-14.0,-0.125,-0.3,2 overflowed edges before detailed route,0,12178,65315,"not adopted: setup still misses at 10 txr_rdata inputs and 15 tx fetch paths (scan_slot[4] to parked, -9.2 ps); outputs -2.1 ps (scan_out[3]); hold met at SS and TT; slew met (318 ps); port register skew 45.2 ps; 890 SLVT swaps, 44 clock delay stages, 65 scan-input stages, 139 hold buffers; detailed route 0 violations on its third try"
55,dde3aac,odtu_top,detailed route (stopped by the out-of-memory killer in the 0th iteration),,,,0 at global routing,not routed,,136506,"flow variant rowsB; 11 threads: 37.5 GB peak; 8 threads: 38.3 GB peak; 27,953 violations at 70% of the 0th iteration; memory rises with the batches at the SRAM rows' heights"
58,5b1a046 with 1165cce,odtu_slice,ECO routed (flow variant eco3 from eco2; sign-off without bench coverage mutants gatesim rtl),0.8,0,0.2,0 (4 nets globally routed),0,12178,65315,"all slack and electrical items met: worst setup txr_rdata_q[29] +0.8 ps, hold cfg_wdata_q[27] +0.2 ps at FF, outputs +3.0 ps, port skew 42.5 ps; 4 buffers bypassed (two hold buffers of txr_rdata_q[13], two clock stages), 10 Vt swaps on clock stages and leaves, 6 SLVT swaps in the trim; detailed route clean on its first try (7 nets, 9 minutes); pending rows of setup, output setup and FF hold removed"
59,bfa98f2,odtu_top,placement and trial global route (no tree),-199.4,-64.5,,0 (3 at the 5th extra iteration),not routed,116248,136506,"flow variant rows2: two rows of four SRAMs a store with 24.3 um between macros, now the default; worst u_rx_store.awaited_q[101]; trial wire length 2.74 m"
60,0a3ff04 (not on main),odtu_top,mutants,,,,not routed,not routed,,136506,"not kept: the shorter rx_stall stall lets slice mutant 1 survive (25 of 30 in a CI trial); bench tests for survivors 5 (wrap) and 24 (rx_stall); 26 of 30 over all modules in a sign-off attempt that judged all 30 but printed no summary (two earlier attempts ended by the OOM killer beside run 62's route); 17 caught only through the stall's timing; 23 of 30 before"
61,809e3d9 (not on main),odtu_top,placement,-213.1,-18.0,,not routed,not routed,116839,142427,"RTL steps on the rx and tx stores in the rows2 layout (variant s10); worst register end u_rx_store.sel_onehot_q[54] at -115.8 ps; WNS is scan_out[19] through 15 buffers from its chain's last flop; 602 failing ends against 1625 in run 59"
62,8b26d36 with 56fbb13,odtu_top,detailed route,-262.4 (after global route),-304.8 (after global route),,0 (5 extra iterations),0 (detailed router),176345,136506,"flow variant rows2 from run 59's placement; 6841 hold buffers in the tree stage and 986 after the global route (hold -10.7 ps at SS in the flow); detailed route 2 h 36 min at 8 threads, peak 42.4 GB, 2.48 m of wire; area is the flow's instance area with fill and macros"
63,40cb236,odtu_slice,sign-off (full run of the eco3 layout),0.8,0,0.2,0,0,11055,65315,"SIGNOFF PASS, 28 checks (slice_full4); the run before (slice_full3 at fa376ae, with --record) failed only the record check on its stale pending row; IR 0.97%, 34.4 mW, port skew 42.5 ps; area is cell area"
64,60cdd4c,odtu_top,sign-off in parts (the routed top of run 62; recorded in run 62),-347.0,-280.3,-53.3,0,0 (383 of 1914 windows; stock classes not judged),,122260,"slack, slew (468 pins at SS) and IR (9.29% VSS) fail; size and mutants (23 of 30) open; lock design placement equiv structure crossings grid power macros parasitics corners lvs drc routing gatesim rtl exceptions clocks constrained sdc levels pass, the last eight in runs of their own in the next session; hold is the FF figure"
65,60ac814,odtu_top,global route (after the tree and the second clock aim; repairs in their own session),-176.7 (worst functional end; -303.9 at u_slice3/scan_in[3] in the flow's mode),-71.3,-52.5 (SS in the flow),0,not routed,,142427,"flow variant r65: run 61's store RTL, paired M9 and dense M8 straps, slice scan ports on the west edge, slice pins aimed by the mean insertion (254.2 ps) with BUFx12 pads and again after the global route (5 root delays, pins within 11 ps); requests +3.8 and -31.6 ps; 7196 + 1448 hold buffers; wire 3.15 m; placed -163.9 ps / -29.8 ns; the arbiter move of variant r65a placed at -395.7 ps and was dropped; not detail routed"
66,4b54ad5,odtu_top,mutants,,,,not routed,not routed,,,"wrap and both rx_stall stalls (1,500 cycles as before, then 250 cycles timed to the rx window's opening): 26 of 30 and 14 of 20 (23 and 14 before), 2,514 s at -j 4; 5 and 24 caught by the checks, 14 only through the short stall's timing; 17 has no check; bench 143 s against 136 s, 1,627,885 cycles"
66,4b54ad5,odtu_slice,mutants,,,,not routed,not routed,,,"shared bench of this run: 26 of 30 and 18 of 20, run 63's survivors, 1,186 s at -j 4"
67,0711051,odtu_top,placement and trial global route (study with views from the placed slice),,,,578 (10 extra iterations; the same with main's grid on the same placement),not routed,,,"M5 pairs each 2.7 um, M8 straps each 6 um, three M9 straps a bump column: own IR estimate 18.2 mV VDD and 15.1 mV VSS against 40.8 and 26.9 mV for main's grid on one placement; M3 and M5 resources -4.1% and -5.2%; main takes the grid"
68,eda7ea7 (slice) and cc06d5d (top),odtu_slice,rebuild to the eco3 layout from an empty build/,0.8,0,0.2,0,,,65319,"make slice-eco3 and slice-views in 3 h 57 min; routed picture byte-identical to run 58's; sign-off's slack, electrical and clocks checks (slice_repro) give run 63's figures (hold +1.0/+1.9/+0.2 ps at SS/TT/FF, port skew 42.5 ps); DRC, LVS and the other checks not rerun"
68,cc06d5d,odtu_top,placement,-118.9,-24.5,-7.7 (FF),not routed,not routed,117242,142427,"grid of run 67; global placement diverged once and reverted (GPL-0998), 17 min; worst functional end u_rx_store.compare_trib_q[0] at -108.9 ps; SLVT 11.0%; area is the report's design area"
69,6b3a38c,odtu_slice,whole sign-off of run 68's rebuilt eco3 layout,0.8,0,0.2,0,0,11055,65315,"SIGNOFF PASS odtu_slice: 28 passed (79 min at -j 4, out build/signoff/odtu_slice); every figure as in run 63; mutants 26 of 30 and 18 of 20; 216 s of RTL simulation in the bench"
69,6b3a38c,odtu_top,global route and repair session from run 68's tree,-315.6 (router's parasitics before the repairs; -200.8 after setup repair and the SLVT round),-1.69 (after the SLVT round),-72.6 (hold repair's last figure),0 (9 extra iterations),not routed,,142427,"clock aim: 6 root delays of 22.8 ps, top registers at 809.7 ps, slice pins 542.0 to 554.8 ps for 553.6; 1,068 repair_design buffers; SLVT round 7,374 cells (15.6%); the incremental route after the repairs stopped with GRT-0116 and the session's database was not written (75 min of repair lost); function checks of the top pass (mutants 26 of 30 and 14 of 20)"
69,6b3a38c,odtu_top,global route study of run 69's tree database (three settings side by side),-114.5 (resistance-aware and 30% critical nets; -335.6 as run 69),-18.3 (-141.4 as run 69),,not judged,not routed,,,"before the clock aim and the repairs, SS, router's parasitics; 3.22 m of wire against 3.28 m; 30 min against 16; critical nets alone -458.9 ps (u_slice3/scan_out) and -114.9 ns; main takes both settings (ab32d95)"
70,10b5843 (to the tree) and ab32d95,odtu_top,global route and clock aim (rebuilt from synthesis),-123.4 (after the aim; router's parasitics; before the repairs),-38.4,-56.5 (SS),0 (10 extra iterations),not routed,,,"flow-mode multicycles on scan_mode and SI; resistance-aware route with 30% critical nets: 3.05 m of wire, 37 min with pin access; tree 60 min, 7,125 hold buffers; aim: 6 root delays of 22.0 ps, top registers at 751.7 ps, slice pins 492.6 to 506.6 ps for 496.8; repair session started (438 slew violations, 558 buffers, 1,105 setup ends) and did not end in the session"
71,c61d403 (inputs of ab32d95),odtu_top,repair session and detailed route (from run 70's database after the clock aim),-91.3 (router's parasitics after the repairs; u_slice1/scan_in[1]),-3.61 (endpoint TNS after the repairs and the incremental route),-31.2 (SS; hold repair's last figure),0 (incremental route after the repairs; no congestion report),not ended (7 violations at the 52nd of 64 iterations when stopped),,,"repair session 72 min: 558 repair_design buffers; setup repair 200 passes (1,105 ends at -40.7 ns to 498 at -8.0 ns; scan_out[11] held the WNS at -112.0 ps); SLVT round 2,431 cells (12.7%); hold repair 22 buffers (RSZ-0064); detailed route 74,100 / 15,530 / 13,447 / 375 / 55 violations in its first five iterations, peak 42.6 GB at 8 threads; the late iterations ran on one thread for up to 10 min each (peak 46.6 GB), and the route was stopped at 14:36 before its end for the landing, so its database was not written"
72,c61d403,odtu_top,bench profile,,,,not routed,not routed,,,"95% of the bench's time in the design's evaluation (perf), 1.8% in the bench's own code (--prof-cfuncs); checks cut down 10.10 s against 10.03 s; 41% of the 1,627,885 cycles before traffic; sign-off bench 138.1 s (top) and 131.1 s (slice) at two cores; nothing changed"
73,d80a707 (inputs of ab32d95); sign-off at 30fed22,odtu_top,"detailed route (ended after its 8th iteration), fill and GDS; sign-off in parts","-127.1 (u_tx_store.written_q[56] to mark_valid_q[3]; +82.7 at TT, +147.9 at FF)",-27.26,-27.0,0 (global route of run 70),16 router violations (LVS: 1 short),21949,142427,"2.71 m of wire, 2.34 million vias, 4 h 0 min at 8 threads, 46.6 GB peak; extracted clock: top registers 785.5 ps at SS (aim 751.7), slice copies -35.4 to +18.5 ps from them; 215.0 mW; hold -12.4 / -21.1 ps at SS / TT; 109 slew pins at SS; flat timing ended by the out-of-memory killer"
74,735dd4d,odtu_top,mutants,,,,not routed,not routed,,,"bench checks for control survivors: 26 of 30 and 18 of 20 (26 and 14 before), 3,066 s at -j 4; 98, 99 (aligned), 100, 107 (tx_starve) caught; 91 equivalent (Yosys induction); 6 and 105 without a check; 1,631,736 cycles (+0.24%); two probes fail on the unmutated RTL (tributary underrun counts under a fabric stall, zeros before a restart)"
75,438f5aa (RTL); 5c268a1 (bench),odtu_top,bench and RTL,,,,not routed,not routed,,148386,"tx pending counters 6 bits (were 4, saturated under a full fabric stall: tributary 5 lost 17 of 1,477 underruns), rx 5; tx_starve ends with a full stall; known cases tx_starve:0:stall_exact (spare entries of the slice tx fetch reused while their consumes wait, fix tried in a copy only) and tx_skew:150 fail; 1,640,268 cycles; CI trial 9 of 9 in 2,690 s"
75,bddb097,odtu_slice,"rebuild from an empty build/ (base, eco2, eco3, views)",+0.802,0,+0.243 (hold at FF),0,0,,65319,"run 58's layout again: sign-off slack, electrical and clocks pass; 4 h 36 min beside other work; latency 254.2 ps"
75,6fbc643,odtu_top,placement,-283.5,-32.05,,not routed,not routed,117955,148386,"wider pending counters; worst u_tx_store.cfg_valid_q to mark_cleared_q[2] through five placement buffers; rx compare_trib_q[0] -197.5; routability ended at weighted congestion 1.21; the previous RTL (883aaf3) placed with the same flow in a scratch build at -97.8 ps and -19.93 ns (117,051 um2, congestion 1.115)"
76,014429a (RTL),odtu_top,synthesis,,,,not routed,not routed,,170054,"faults found at the ports of d615ae0 mended in the RTL (JC codec to Table D.3, tx fetch overload and restart, credits owed per row, restart on enable and TX_EN/RX_EN, tx Cm from arrivals, returning line's zeros, wrong-phase relock, silent rx line, late word at fill, register bridge after an AXI reset); 12 runs pass, 1,680,630 cycles; 17 of 25 known cases pass, 8 listed misses; no timing run"
76,014429a (RTL),odtu_slice,synthesis,,,,not routed,not routed,,67853,"tx fetch mends, JC codec, rx silence limit; slice-alone bench fails; the signed-off layout of runs 63 and 69 is of d615ae0's RTL"
77,d584499,odtu_slice,routed base from main's RTL (sign-off's timing checks),-74.0,-7.13,-6.3,0,0,,67853,"flow to GDS in 56 min at 6 threads; global route after repair -40.9 ps / -7.49 ns; outputs -13.8 ps; 14 slew pins (0.371 ns)"
77,d584499,odtu_slice,ECO eco2 (sign-off's timing checks),-49.2,-2.00,-12.1 (SS; scan_in[2] into rx_data_q[20]/SI),,0,,67853,"-2.2 ps before its route; follow_entry_q of the tx fetch after it; 27 slew pins (0.385 ns); not adopted"
77,d584499,odtu_slice,ECO eco3 from eco2 (whole sign-off run),-38.9,-0.85,-7.1 (-11.1 at SS),0,0,11313,67849,"adopted; SIGNOFF FAIL on slack and electrical (14 slew pins, 0.406 ns) and record before --record; DRC, LVS, routing, IR 0.71%, power 34.9 mW, utilization 56.8%, gatesim, equiv, rtl pass; mutants 26 of 30 and 17 of 20"
77,d584499,odtu_slice,ECO eco4 from eco3 (the ECO's own report after its trim),-71.1,-5.92,-34.9,,,,67849,"two delay stages at rx_data_q[20]/SI, 141 cells and 332 nets; -10.0 ps of TNS before its route; 84 slew pins; not adopted"
77,3faa8a1,odtu_top,placement study (views from the slice's global route; no repair),-237.4,-182.8,,,not routed,,181353,"per-counter incrementers and per-row retire; the same study read -350.8 ps / -323.2 ns with shared incrementers (174,548 cells) and -246.5 ps / -40.4 ns before the per-row retire (179,462 cells)"
77,6b913ad,odtu_top,mutants,,,,not routed,not routed,,,"26 of 30 and 18 of 20 (signoff --only design,bench,coverage,mutants); survivors 6, 17, 22, 24; 91, 105"
78,361cdc0,odtu_top,tree (own reading of 4_cts at SS with placement parasitics and the flow's SDC),-297.2,-603.2,-46.2 (SS),not routed,not routed,,181353,"8,025 hold buffers after the tree (3,948 ends at -97.1 ps before); register clock pins 622.5 to 866.9 ps (median 803.9) against the aim's 705.7"
78,9e119fb,odtu_top,global route,,,,3,not routed,,181353,"2 h 7 min with 30 extra rounds; the first route stopped in the flow's power-recovery route (GRT-0116), the second (2 h 18 min, same result) at the parasitics after the antenna check (EST-0005); both databases lost"
78,trial RTL outside main,odtu_top,placement study (eco3 views; no repair),-249.9,-31.9,,not routed,not routed,123337,181126,"per-unit reset copies, one-hot tributary and row state, deferred pointer wraps; 725 failing ends against 3,369; 12 runs pass; the tx store's slice lookup fell to -249.9 ps from -75.5"
79,6dff44d (trial RTL),odtu_slice,detailed route (stopped),,,,0,1263,,,"the tx fetch held-queue trial: tree 4,575 hold buffers (3,180 ends); route stopped after 10 iterations with every violation in a 12 x 7 um spot among u_tx_fetch entry registers; slice put back to run 77's RTL"
79,5c75766,odtu_slice,global route after repair,-44.8,-9.43,-9.2 (SS),0,,,67849,"tree 3,892 hold buffers (2,640 ends); synthesis to GDS about 72 min at 6 threads, detailed route 41 min, 0 violations"
79,5c75766,odtu_slice,ECO eco3 from eco2 (sign-off's layout and timing checks),-46.5,-2.37,-6.3 (FF; -3.8 at SS),0,0,11339,67849,"adopted; 1 slew pin (0.338 ns); DRC, LVS, routing, equiv, IR 0.91%, power 34.9 mW, utilization 56.9% pass"
79,a5981b5,odtu_top,placement (ideal clocks; placement parasitics),-688.7,-248.8,,not routed,not routed,123617,181126,"top timing RTL, eco3 slice views of run 79, scan stitch with gated and ungated flops apart; worst u_rx_store.req_onehot_q[344] to compare_trib_q[0] through long-wire repeaters; run 78's study of the same RTL read -249.9 ps / -31.9 ns, difference not traced"
80,runs/patches/080_restart_cm_round.patch,all,bench (12 runs and bench-known; patch not in main),,,,,,,,"the patch: CI trial failed the slice mutants (25 of 30); 12 runs pass, bench-known 22 of 30 (0109e29: 17 of 30); tx_enable_running, tx_enable_idle, tx_skew:150, fetch_stall_order now pass; cm_client_rate fails on a 3-word tolerance (Cm 1 to 5 below the client); bench-slice fails"
80,da3f7c5,odtu_slice,tree (0109e29 RTL; scratch),-28.9,-5.56,,,,,67849,"gates of up to 16 flops direct (612 BUFx24 removed), chains reordered on the tree: hold buffers 2,159 (622 on SI) against 3,892 (2,481); scan shift simulation passes"
80,da3f7c5,odtu_slice,global route after repair (0109e29 RTL; scratch),-41.9,-5.96,-3.5 (SS),0,0,,67849,"same tree; 220 hold buffers; detailed route 41 min at 4 threads, 0 violations; no ECO or sign-off"
80,da3f7c5,odtu_top,placement (ideal clocks; placement parasitics; scratch),-226.1,-118.7,,not routed,not routed,,181126,"scan_en and scan_mode false for global placement only: the placer saw -1.0 ns instead of -294 ns, so its timing weights took effect (run 79: -688.7 ps, -248.8 ns)"
80,da3f7c5,odtu_top,global route (scratch),-368.5,-500.4,,2,not routed,,181126,"tree with 339 gates direct and chains reordered; route 1 h 48 min, 2 overflowed M3 edges, 4.18 m; EST-0005 after power recovery, resumed from the saved full route; repair session stopped with GRT-0228 at setup iteration 130 (figures from its log)"
82,4df0d3d,odtu_slice,tree (ICGx3 gates direct without span limit; scratch),-28.9,,,,,,67849,"flow of 719e3a8: 204 gates direct, 612 BUFx24 removed, 2,159 hold buffers; make slice-clock-slew: 1,198 of 13,676 clock pins over 60 ps at TT, worst 104.6 ps (placement parasitics); sign-off on that flow's routed slice read 122.7 ps, 1,456 over"
82,4df0d3d,odtu_slice,tree (ICGx5 gates direct within 30 um),-41.4,,,,,,67849,"56 gates direct, 148 keep their branch; 2,303 hold buffers; 0 clock pins over 60 ps at TT, worst 40.5 ps (placement parasitics)"
82,4df0d3d,odtu_slice,global route after repair,-45.4,-7.23,-9.2 (SS),0,,,67849,"241 hold buffers; route 16 min at 6 threads"
83,ac8276a,odtu_slice,tree (port buffers at pins; on run 82's placement; scratch),-32.1,-3.43,,,,,67849,"456 store-side port buffers moved to their pins after global placement; run 82's flow on the same placement: -41.4 ps, -5.42 ns"
83,ac8276a,odtu_slice,global route after repair (port buffers at pins; scratch),-51.4,-10.7,-6.0 (SS),0,,,67849,"before repair -86.9 ps, -19.1 ns, 773 ends (run 82: -93.3 ps, -23.3 ns, 799); the repair ended worse on u_tx_fetch.parked; not routed in detail"
83,ac8276a,odtu_slice,global route after repair (port registers at pins; scratch),-60.0,-12.6,1.4 (SS),0,,,67849,"1,105 cells (port registers and their buffers) moved to the pins; not taken"
84,38249ae,odtu_slice,tree (port buffers at pins),-24.7,,,,,,68482,"179 ends after repair; 6 threads, tree stage 8 min"
84,38249ae,odtu_slice,global route after repair,-58.9,,-9.9 (SS),0,,,68482,"509 ends (u_tx_fetch.parked); 248 hold buffers; 17 min"
84,38249ae,odtu_slice,routed base (sign-off timing),-78.0,-9.84,-10.4,0,0,,68482,"339 ends (u_tx_fetch.scan_slot to parked); outputs -30.4 ps on 19; 10 slew pins over, 0.373 ns; 1 h 48 min to GDS at 6 threads, detailed route 59 min"
84,38249ae,odtu_slice,eco2 (sign-off timing),-54.4,-2.90,-10.3,,,,68482,"129 ends; every output and slew pin met; hold at FF on 15 ends (rst_n into rst_pin_q); 1 h at 8 threads; the slice's layout"
84,38249ae,odtu_slice,eco3 (sign-off timing),-61.1,-3.52,-9.2,,,,68482,"134 ends; 5 slew pins over, 0.384 ns; 1 h 5 min at 8 threads; not taken"
84,38249ae,odtu_top,synthesis,,,,,,,181586,"13 min; not laid out"
84,rx staging pool trial on 38249ae,odtu_slice,tree (scratch),-141.2,,,,,12930,86112,"design area 59% of the core at placement (49% before); u_rx_stage.link_q; stopped after 100 repair iterations; not taken"
