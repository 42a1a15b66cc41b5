run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note,hold_buffers
r01_synth_first,4ff355a,synthesis,,,,,,25335,158108,first synthesis of the full RTL with three passes and four-entry queues (area with macros; see r05),
r02_floorplan_3pass,05e9f59,floorplan,-10525,,,,,20805,145244,three passes before sharing; unbuffered fanout of 730 on extrap_predict_event,
r03_sweep_n2,156c708,synthesis,,,,,,13990,62801,pass-count sweep: two passes,
r03_sweep_n3,156c708,synthesis,,,,,,15717,75789,pass-count sweep: three passes,
r03_sweep_n4,156c708,synthesis,,,,,,17421,88731,pass-count sweep: four passes,
r04_place_global_n2,a921af1,global placement,-1892,-155028,-12,,,10682,72484,two passes; timing-driven global placement before repair; worst path is an unrepaired slew into a stub-bank read enable,
r05_abc_mapping,1958a53,synthesis,,,,,,22521,129171,ABC's own delay script against the deep &if script (158108 cells); area with macros,
r06_power_grid,ba1a90a,floorplan,,,,,,,,M8 in a grid of its own (PDN-0179) and a four-row core margin for the outer rails (PSM-0038),
r07_place_global_time,156c708,global placement,-1719,,,,,,,three passes; routability-driven mode dropped: 517 s of placement against about 710 s,
r09_clone_first,14dba0d,placement,-2131,-39162,-17,,,10810,73226,76 registers cloned into 156 copies; scan_en left unbuffered under case analysis,
r09_clone_second,99dfda9,placement,-127,-55266,-17,,,11852,83552,port buffers and scan_en free in the flow; 212 registers cloned into 384 copies,
r10_place,336b04b,placement,-71,-2460,-14,,,12159,81967,two passes with Kogge-Stone mapping and the shorter bank-read cycle; scan_en held low for setup repair; SLVT 10.0%; utilization 57.8%,
r11_clone_placement,336b04b,placement,-44,-1138,-17,,,12063,82786,register copies placed halfway between the original and their loads (centre of the loads: -59 ps / -1929 ps); SLVT 9.7%; utilization 57.5%,
r12_ci_time,562b0c1,placement,-24,-106,-14,,,12034,82464,two ABC mapping rounds and one timing-driven placement pass; ci-place 758 s in the work tree; 196 registers cloned into 354 copies; SLVT 13.0%; utilization 57.4%,
r13_clock_tree,e811524,clock tree,-101,-793,-27,,,13390,96313,"gated branches balanced (220 buffers) and SRAM clocks on own buffers; chains stitched by clock arrival; 15698 hold buffers; insertion 485 ps mean at SS, skew 111 ps, port registers up to 58 ps from the mean",15698
r14_route_global,26ccaa8,global route,-104,-1652,10,0,,13623,98798,no overflow after the router dropped one clock root rule; 1564 more hold buffers; worst path the stub-bank write mask of layer 2 through a buffer chain; 53695 decaps and 55444 fillers not counted,17262
r15_clock_tree,037f541,clock tree,-6.9,-43.5,-26.7,,,13373,96178,write masks fanned out by a buffer per eight macro pins (48 buffers); rc_valid re-tapped (furthest port register 46.8 -> 39.7 ps before stitching); 15692 hold buffers,15692
r15_route_global,037f541,global route,-5.7,-14.7,10.4,0,,,97548,layer adjustments M2 0.5 M3 0.4 M4 0.25 M5-M7 0.15; 864 more hold buffers; 109737 decaps and fillers not counted,
r15_final,037f541,detailed route and extraction,-20.4,-549.2,0.6,0,7778,,97548,four router passes on 14 threads in 96 min; 6127 M3 shorts all under the M9 straps' via stacks; flow STA on the extracted SPEF with all corners loaded; GDS written,
r16_place,2dc4c44,repair and detailed placement,-2.2,-6.0,-14.3,,,11773,78652,power grid with M5 straps (5.4 um) to M8 (0.6 um at 3.6 um) and M9; a tie cell for each tie load (108 ties); ideal clocks,
r16_clock_tree,2dc4c44,clock tree,-6.2,-111.3,-4.3,,,13358,96041,15426 hold buffers; furthest port register 28.7 ps from the mean before stitching (none moved); each scan_out port buffered,15426
r16_route_global,2dc4c44,global route,-25.2,-602.4,8.2,0,,,,M2 55.7% M3 46.7% M4 30.5% M5 22.6% M6 15.0% M7 7.2%; setup repair reached +0.018 ps and legalizing 554 new buffers cost 25 ps,
r16_route_detail,2dc4c44,detailed route,-10.0,-133.1,-2.4,0,1,,,eight router passes in 90 min on 14 threads (22979 3351 2361 79 15 15 1 1 markers); one M4 spacing marker at the corner of coefficient table 0; flow STA on the extracted SPEF,
r16_final,7693d4e,routed repair and extraction,5.0,0.0,-2.4,0,1,,,106 threshold swaps on the routed database with every wire kept; flow STA with all corners loaded; GDS written,
r18_place,19bfb23,repair and detailed placement,-2.4,-3.3,-14.3,,,11780,78827,coefficient tables parted by 1.08 um; register arrays synthesized word by word; ideal clocks,
r18_clock_tree_cap,19bfb23,clock tree,,,,,,,,stopped in hold repair at the default cap of 20% of the cells (17046 hold buffers; RSZ-0060); ten leaf buffers moved to their sinks' centre,
r18_clock_tree,fcba831,clock tree,-22.3,-298.6,-41.8,,,13565,98965,17965 hold buffers under a 30% cap and hold still short (RSZ-0064; worst at scan inputs of count_array registers); setup skew 274.1 ps and hold skew -124.7 ps in the stage log,17965
r18_route_global_first,fcba831,global route,-39.6,-318.2,-17.1,0,,,,setup repair reached +0.033 ps and hold +12.0 ps; legalizing and a second slew repair (195 buffers in 104 nets) then cost 40 ps of setup and 29 ps of hold; stopped before detailed routing,
r18_route_global,b0ead93,global route,0.0,0.0,6.2,0,,,,M2 56.6% M3 47.9% M4 31.0% M5 24.2% M6 15.6% M7 7.1%; second slew repair (195 buffers) then 143 hold buffers and 106 threshold swaps; 13 pins over the slew limit at far loads,
r18_route_detail,b0ead93,detailed route,-4.1,,,0,0,,,six router passes in 87 min on 14 threads (16475 2966 2074 159 7 0 markers); 36.9 GB peak; a first start was stopped at once and rerun,
r18_final,b0ead93,routed repair and extraction,5.1,0.0,1.4,0,0,13782,101484,41 threshold swaps (34 setup; 3 to RVT for hold; 4 drivers to SLVT for slew) with every wire kept; sign-off setup +5.1 ps and hold +2.7 ps; GDS written,19996
r19_clock_trials,15bcfbc,clock tree,,,,,,,,tree-only trials on run r18 placement (runs/r19_clock_trials.rst); chosen trial: 402 gates after splitting at 48 flops or 40 um; port buffer; third-quartile balance; insertion 347.7 ps mean and 58.2 ps spread at SS (placement estimate),
r20_clock_tree,15bcfbc,clock tree,-1.6,-5.6,9.2,,,12890,87211,insertion 355.8 ps mean and 60.1 ps skew at SS (placement estimate); port registers within 19.3 ps of the mean at SS with chain ends; 2153 tree buffers; 870 s,5730
r20_route_global,80b3998,global route,0.2,0.0,12.0,0,,,,M2 56.0% M3 48.2% M4 31.4% M5 23.4% M6 15.2% M7 7.1%; 434 and 10 more hold buffers; the swap step resized 91 cells (89 up and 2 in threshold); the last slew repair found no pin over the limit; 1213 s,6278
r20_route_detail,80b3998,detailed route,-16.6,,,,0,,,six router passes in 101 min on 14 threads (23958 3226 2309 112 1 0 markers); setup from the flow extraction before the swaps,
r20_route_repair,80b3998,routed repair,5.1,,3.2,,0,12981,88109,16 threshold swaps with every wire kept; no slew pin over the limit; clock on extracted parasitics 339.9 ps mean and 93.7 ps skew at SS; port registers within 25.7/29.8/31.9 ps at SS/TT/FF; final stage then stopped on three valid bits with 33 to 36 sinks,
r21_clock_tree,bbb3126,clock tree,-1.8,-5.2,9.2,,,12891,87214,three valid bits cloned after the gate split (36/33/33 sinks to 18/18 16/17 16/17); insertion 355.8 ps mean and 60.3 ps skew at SS (placement estimate); port registers within 21.3 ps of the mean at SS; 1665 s on a slower machine,5726
r21_route_global,bbb3126,global route,0.0,0.0,7.9,0,,,,M2 56.1% M3 48.4% M4 31.3% M5 23.7% M6 15.3% M7 7.1%; 1011 and 24 more hold buffers (7028 instances named hold* in the database); 2867 s,7028
r21_route_detail,bbb3126,detailed route,-9.4,,,,0,,,eight router passes in 240 min on 14 threads (24413 3512 2433 155 4 3 3 0 markers); setup from the flow extraction before the swaps,
r21_final,bbb3126,final,5.1,,0.8,0,0,13040,88873,sign-off: SIGNOFF FAIL with 25 passed (clocks and electrical on two pending rows that nothing failed any more; clock slew 63.17 ps on 5 pins at TT; rtl open); 18 threshold swaps; no datapath register above 32 sinks; clock 340.9 ps mean and 122.8 ps skew at SS extracted; port registers within 42.2/36.5/33.3 ps at SS/TT/FF; 1 stage under the floor,7028
r22_route_global,2d50eb1,global route,0.2,0.0,12.0,0,,,,release run; global_route -resistance_aware; setup -23.3 ps before repair (r21 -126.1); M2 53.5% M3 45.9% M6 19.6% M7 10.5%; 133 hold buffers added (5859 instances named hold* in the database); 2385 s,5859
r22_route_detail,2d50eb1,detailed route,-28.6,,,,1,,,release run; eight router passes in 212 min on 14 threads (14499 2022 1309 24 8 8 1 1 markers); one Lef58EolKeepOut left; setup from the flow extraction before 55 threshold swaps (+5.1 ps after); clock 338.5 ps mean and 59.7 ps skew at SS extracted; port registers within 25.3/20.5/23.2 ps,
r22_final,2d50eb1,final,5.1,,2.2,0,1,12927,87529,release run; sign-off: SIGNOFF FAIL with 26 passed (routing on one Lef58EolKeepOut marker and its mis-keyed pending row; rtl open); rerun with the row keyed by item: SIGNOFF OPEN (rtl and routing open); clock 338.5 ps mean and 59.7 ps skew at SS extracted; port registers within 25.3/20.5/23.2 ps; clock slew 47.65 ps at TT; 2 stages under the floor,5859
r23_route_repair,d690ea8,routed repair,22.1,,2.2,,,,,continues from run r22's detailed route; threshold swaps on every flop-to-flop path over 880 ps of data delay (1032 paths to 13 in ten rounds; 1419 swaps in all against 55); 581 s,5859
r23_route_fix,d690ea8,route fix,,,,,0,,,run r22's one Lef58EolKeepOut marker cleared by routing net10196 again in a scratch session with every other net held (79.5 to 85.6 um; no other net changed); 307 s,
r23_final,d690ea8,final,22.1,,2.2,,0,12927,87529,sign-off in make signoff: SIGNOFF OPEN with 27 passed (rtl open on its tool row); stage report passes (slowest judged stub_count 879.8 ps; floor 701.6 ps); clock report fails the plan with run r22's tree (338.5 ps mean; 59.7 ps skew); SLVT 14.3%; power 60.0 mW; IR 1.81%,5859
r24_clock_tree,d9b169d,clock tree,,,,,,,,clean-checkout run; 725 s; balance target 343.3 ps with 306 balance buffers as in run r22; 5726 instances named hold* in the database,5726
r24_route_global,d9b169d,global route,0.2,0.0,12.0,0,,,,clean-checkout run; 133 hold buffers added as in run r22; 1114 s,5859
r24_route_detail,d9b169d,detailed route,,,,,1,,,clean-checkout run; eight router passes in 5064 s on 14 threads (21311 2294 1530 42 8 8 1 1 markers; peak 35.8 GB); the marker on net10196 as in run r22,
r24_final,d9b169d,final,22.1,,2.2,,0,12927,87529,clean-checkout make signoff (runs/r24_clean_signoff.rst): SIGNOFF OPEN with 27 passed (rtl open on its tool row); runs/signoff.csv written again unchanged; own checks as in run r23 (stage report passes; clock report fails the plan at 376.6 ps latest and 59.7 ps skew); route fix cleared the one marker; 2 h 52 min in all,5859
r25_clock_trials,cb868f2,clock tree trials,,,,,,,,scratch clock stage on run r24's placed database up to port alignment (runs/r25_clock_trials.rst); base: gated flops 358.4 ps mean and 62.0 ps skew at SS before repair; 16 gates a cluster: gates' clock pins 20 ps earlier but balance target 342.0 ps and skew 104.9 ps; not adopted,
r25_clock_flatten,3b8a98e,clock tree trials,,,,,,,,first buffer below each gate taken out and gates at ICGx4: mean 343.7 ps and skew 65.0 ps at SS before repair (base 357.8 and 62.0); with 16 gates a cluster: 327.9 ps and 98.2 ps; not adopted (runs/r25_clock_trials.rst),
r26_clock_trials,2503a4c,clock tree trials,,,,,,,,scratch clock stage on this session's placed database up to port alignment (runs/r26_clock_trials.rst); gates driving their flops in compact groups of at most 40 flops within 36 um as ICGx5 or ICGx8DC; register leaves balanced one by one; late feeds upsized; overshooting branches given back a buffer: mean 357.8 -> 310.2 ps and skew 62.0 -> 69.8 ps at SS before repair with 878 gates; adopted,
r27_clock_tree,e436143,clock tree,-1.4,-3.7,10.2,,,12755,86186,gates drive their flops (878 gates; 2640 buffers below them removed); 474 balance buffers; flops 309.4 ps mean and 66.3 ps skew at SS on the placement estimate (runs/r27_gated_tree.rst); 827 s; 5490 instances named hold* in the database,5490
r27_route_global,e436143,global route,0.5,0.0,12.0,0,,22071,143656,235 hold buffers added; 1048 s; hold buffers at FF: 3083 on paths from input ports and 2636 on paths whose clocks part above the gates; cells include fillers,5725
r27_route_detail,e436143,detailed route,,,,,14,,,stopped by the end of the session in its eighth pass: 30126 4162 3135 132 25 14 14 violations after the first seven passes on 14 threads (peak 35.8 GB); nothing after it ran,
r28_clock_trials,fad9497,clock tree trials,,,,,,,,scratch clock stage on this session's placed database up to port alignment (runs/r28_clock_trials.rst); tree cells on SLVT; every tree buffer at its loads' centre; SRAM clocks hung before the balance; balance to the latest branch: mean 310.2 -> 280.8 ps; latest 355.8 -> 293.7 ps; skew 69.8 -> 26.6 ps at SS before repair; adopted,
r28_slvt_route_global,b2578d8,global route,0.1,0.0,12.0,0,,,142779,tree cells on SLVT alone (uncommitted change on b2578d8); clock stage 550 s with wns 0.2 and hold 6.8 ps; global route 1019 s with 87 hold buffers added; cells include fillers,4541
r28_clock_tree,fad9497,clock tree,0.6,0.0,6.2,,,,85412,run by hand on this session's placed database; 797 s; flops 280.8 ps mean; 293.7 ps latest; 26.6 ps skew at SS on the placement estimate; port registers within 12.4 ps; 4012 instances named hold* in the database,4012
r28_route_global,fad9497,global route,0.0,0.0,12.0,0,,,143145,1359 s; 177 hold buffers added; hold buffers at FF: 2615 on paths from input ports and 1573 on paths whose clocks part above the gates; 3401 data 463 scan_in 287 sram 37 mixed 1 scan_enable; not routed in detail; cells include fillers,4189
r27_route_detail_again,e75023f,detailed route,,,,,6,,,run r27 made again from an empty build/ (flow of e436143): 30126 4162 3135 132 25 14 14 6 violations in eight passes on 14 threads; 9681 s; route fix then routed net12556 again with 0 markers,
r27_final,e75023f,final and sign-off,1.2,,-4.7,,1,12801,86642,signoff run: SIGNOFF FAIL (23 passed; failed routing: 1 Corner_Spacing on M3 at net12556; slack: hold -4.7 ps at FF from scan_in[5]; clocks: port skew 44.66 ps over 44.55 at SS; electrical: 4 SE pins at 325 ps slew; rtl open); own clock report extracted: 292.2 ps mean; 338.6 ps latest; 78.2 ps skew at SS; ports 28.1 31.4 34.2 ps; power 58.77 mW (runs/r27_gated_tree.rst),5725
r29_input_advance,3cae5f7,clock tree and global route,0.8,0.0,12.0,0,,,143063,trial not adopted (uncommitted change): branches of input port registers only balanced 15 ps early (23 branches); clock stage 3765 hold buffers (r28: 4012); skew 26.6 -> 36.9 ps and port registers 12.4 -> 23.6 ps at SS on the placement estimate; global route 947 s (runs/r28_clock_trials.rst); cells include fillers,3976
r30_route_global,ccb5ea5,global route,0.0,0.0,12.0,0,,,143145,make route-global in a fresh clone with an empty build/: every stage from synthesis; the clock stage and global route gave run r28's figures (4012 hold buffers at the clock stage; 85412 and 143145 cells); 963 s; not routed in detail; cells include fillers,4189
r32_routed_eco,e8aab38,routed repair to final on run r27's detailed route,6.6,,2.6,,,,,trial on a copy of run r27's 5_2_route_detail.odb (not from an empty build/): SDC read after the parasitics; routed ECO added 8 hold buffers and 1 slew buffer and the route fix stage routed 16 nets with 0 markers; signoff --only slack and electrical: every timing and slew item passes (setup +6.6 ps; hold +2.6 ps at FF; worst slew 318.9 ps) and only run r27's pending rows fail as unneeded (runs/r32_routed_eco.rst),5733
r31_route_detail,c8ff67d,detailed route,,,,,0,,,make route-detail in the checkout of run r30 (flow of fad9497 to global route): 29639 4274 3075 160 25 15 15 0 violations in eight passes on 14 threads; 10390 s; a first try was stopped by the kernel for memory at 1 h 26 min beside a trial (runs/r32_routed_eco.rst),4189
r31_final,c8ff67d,final and sign-off,11.2,,3.3,,0,12735,85810,make signoff SIGNOFF_ARGS=--record: SIGNOFF OPEN (27 passed; open: rtl only); routed repair listed no hold or slew miss so the routed ECO added nothing; own clock report extracted: 268.1 ps mean; 290.0 ps latest; 41.6 ps skew at SS; ports 15.6 13.1 12.1 ps; stage report passes; SLVT 14.8%; power 60.68 mW (runs/r31_signoff.rst),4189
r33_grid_trial,de66064,floorplan to global route,,,,0,,,,trial of the M8 and M9 grid on the former netlist in a scratch build: pdngen and check_power_grid clean; analyze_power_grid at TT on legalized global placements (default activity; every M9 strap fed): VDD 25.7 mV and VSS 21.4 mV worst against 24.3 and 20.0 mV with the M5 grid; global route first pass without overflow; the stage was stopped before repair (runs/r33_writer_and_grid.rst),
r33_clock_tree,6d06532,clock tree,2.0,0.0,11.1,,,12793,86207,make signoff from an empty build/ with the stale-entry stub writer and the M8 and M9 grid; 815 s,3875
r33_route_global,6d06532,global route,0.5,0.0,12.0,0,,,143727,839 s; M2 53.2% M3 47.0% M4 30.3% M5 23.8% M6 21.7% M7 10.9%; cells include fillers,3936
r33_route_detail,6d06532,detailed route,,,,,7,,,34459 5315 4169 368 94 42 38 7 violations in eight passes on 14 threads; 15119 s; peak 42.4 GB; all 7 left are M6 spacing at VSS stack pads (runs/r33_writer_and_grid.rst),3936
r33_final,88a8267,final and sign-off,15.1,,4.9,,,12826,,make signoff SIGNOFF_ARGS=--record (route fix again at 88a8267): SIGNOFF FAIL (22 passed; failed: routing 34 corner spacing and 1 VDD-VSS short; ir VDD 3.52% VSS 3.32%; drc M8 and V8 rules at the grid's stacks; lvs the same short; electrical 59 scan-enable pins up to 497 ps; rtl open); power 61.29 mW (runs/r33_writer_and_grid.rst),
r34_clock_tree,4ec1403,clock tree,2.0,0.0,11.1,,,12793,86207,make signoff SIGNOFF_ARGS=--record in the run clone with synthesis reused; second M8 and M9 grid (0.2 um M8 strap over every rail); placement and tree as run r33; 685 s,
r34_route_global,4ec1403,global route,0.1,0.0,12.0,0,,,143735,731 s; M2 53.4% M3 47.1% M4 30.3% M5 24.0% M6 21.4% M7 10.2%; cells include fillers,
r34_route_detail,4ec1403,detailed route,,,,,17,,,33852 5213 4023 104 31 19 17 violations on 14 threads; 11147 s; peak 35.8 GB; none at a supply stack (runs/r34_grid_two.rst),
r34_route_fix,f8101d1,route fix,,,,,,,,routed repair 402 s (longest path 879.9 ps; 71 slew pins to the ECO); routed ECO 86 s (2 nets split; 19 of 95 scan-enable loads moved); route fix FAILED after three rounds with 8 scratch-route markers in stub writer bank 1 and at detailed-route markers; no sign-off (runs/r34_grid_two.rst),
r35_route_fix_trial,3a71de0,route fix,,,,,,,,detailed route on the routed block in a child session on run r34's routed ECO: try 1 stopped on DRT-1231 (net12743's SE pin) after 828 s; try 2 reached 23912 markers at 90% of its first pass after 28 min and was stopped; not adopted (runs/r35_route_fix.rst),
r35_route_fix,813c706,route fix,,,,,31,,,make signoff SIGNOFF_ARGS=--record in the run clone reusing run r34 up to the detailed route; scratch rounds 21 26 8 markers; marker nets keep the detailed route's wires; ECO-only round 4 with 14 checker markers; 3544 s (runs/r35_route_fix.rst),
r35_final,813c706,final and sign-off,19.1,,2.8,,,12825,,SIGNOFF FAIL (22 passed; failed: ir lvs electrical only on their stale pending rows; open: routing 11 markers; drc 20 M8.L.1 and 1 M8.S.5 at the top edge and 3 at routing markers; rtl); ir VDD 1.88% VSS 1.18%; power 61.42 mW; stage report misses 3.4 ps (runs/r35_route_fix.rst),
r36_final,2d40e9b,final and sign-off,19.1,,2.8,,3,12825,86452,"SIGNOFF OPEN (25 passed; open: rtl, routing 11 markers, drc 3 at routing markers); final stage lays the M8 strap over the top rail at 0.2 um (metal ECO on run r35 route fix database), clearing 20 M8.L.1 and 1 M8.S.5; ir VDD 1.88% VSS 1.18%; power 61.42 mW; stage report misses 3.4 ps (runs/r36_power_edge.rst)",3933
r37_route_fix,33e4dee,route fix,,,,,14,,,route fix on run r35 inputs: 15 of 17 detailed-route markers break only the clock rule and are kept; 6 nets routed in one round with 0 scratch markers; checker in its own session; 8 corner patches; 0 checker markers; 14 kept; 428 s (runs/r37_route_fix.rst),
r37_final,e620cf3,final and sign-off,19.1,,2.8,,0,12825,86452,"SIGNOFF OPEN (27 passed; open: rtl, the tool row); routing and drc pass (first pass at 33e4dee failed them only on their pending rows, removed in e620cf3); worst slew 316.5 ps; ir VDD 1.88% VSS 1.18%; power 61.42 mW; stage report misses 3.3 ps (runs/r37_route_fix.rst)",3933
r38_clock_tree,3b009f7,clock tree,2.0,0.0,11.1,,,12793,86207,make route-detail from an empty build/ in a clone of 3dcb750 with the grid comment of 3b009f7; same figures as run r34; 1487 s beside a clock stage of run r31's flow; clock report on the placement estimate 280.8 ps mean 294.4 ps latest 29.2 ps skew at SS (run r31's flow: 280.3 292.5 30.3); stage report with the data delay (57ac62a): link_decode 607.7 ps 41.3 ps under the floor of 649.0 ps (runs/r38_stage_and_clock.rst),3875
r38_route_global,3b009f7,global route,0.1,0.0,12.0,0,,,143735,1631 s; same figures as run r34; M2 53.4% M3 47.1% M4 30.3% M5 24.0% M6 21.4% M7 10.2%; cells include fillers,3933
