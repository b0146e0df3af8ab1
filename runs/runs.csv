run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
vlsu_01,2026-12-25,976655c,vlsu,place,-0.372,-443.602,,21173,,11646,first placement of the current RTL: 71459 cells; 5.7% of the die over routing capacity; worst path scan_en at 1 GHz
vlsu_02,2026-12-25,a7be062,vlsu,place,-0.031,-0.908,,95298,,10781,partition and long nets on M6-M7 with their wire values; scan_en held low for setup; 70165 cells; 13.3% of the die over capacity along the spine
vlsu_02b,2026-12-25,a7be062,vlsu,place,-0.165,-9.676,,92730,,10937,"variant with density 0.55 and routability target 0.9: sequencer spread, spine not freed; not kept"
vlsu_bank_01,2026-12-25,f33fbbd,vlsu_bank,place,0.0635,0,-0.0076,72,,,ideal clocks; overflow of a trial global route over the adjusted capacity
vlsu_bank_01,2026-12-25,f33fbbd,vlsu_bank,cts,0.0346,0,0.0081,,,,scripts of f33fbbd without port buffers and with a hold margin of 8 ps
vlsu_bank_01,2026-12-25,f33fbbd,vlsu_bank,global_route,0.0264,0,0.0105,104,,,after repair on routed estimates; all edges within the real track count
vlsu_bank_01,2026-12-25,f33fbbd,vlsu_bank,final,0.0477,0,0.0050,,0,,extracted
vlsu_bank_01,2026-12-25,f33fbbd,vlsu_bank,signoff,0.0600,0,0.0047,,0,2531.1,electrical fails on two ports without a buffer
vlsu_bank_02,2026-12-25,f33fbbd,vlsu_bank,final,0.0519,0,0.0101,92,0,,port buffers and a hold margin of 15 ps
vlsu_bank_02,2026-12-25,f33fbbd,vlsu_bank,signoff,0.0705,0,0.0085,,0,2599.6,layout checks pass; drop estimate 1.16% with flat activity
vlsu_bank_03,2026-12-25,9af078c,vlsu_bank,final,0.0384,0,0.0112,121,0,,M5 strap pitch 2.7 um
vlsu_bank_03,2026-12-25,9af078c,vlsu_bank,signoff,0.0674,0,0.0112,,0,2657.7,ir 0.34% passes; clock slew 64.4 ps at two pins fails
vlsu_bank_04,2026-12-25,5aaf0b1,vlsu_bank,final,0.0415,0,0.0133,125,0,,leaf clusters of 20 um and a 60 ps slew aim; memory clocks on ungated branches
vlsu_bank_04,2026-12-25,5aaf0b1,vlsu_bank,signoff,0.0684,0,0.0118,,0,2650.0,all checks pass but structure (st_fill unread in the RTL); ir 0.36%; clock slew 26 ps at typical
vlsu_bank_05,2026-12-25,1b690bf,vlsu_bank,signoff,0.0476,0,0.0076,,0,2594.6,SIGNOFF PASS after the unread fill mark was removed; ir 0.33%
vlsu_04,2026-12-25,1f08871,vlsu,place,-0.0365,-0.1077,,298870,,11243,store rows and top stage registers round the sensor with their output inverters; fill line; credits and occupancy held by their ports; 18.5% of the die over capacity
vlsu_04,2026-12-25,1f08871,vlsu,flat,-0.0349,,-0.0411,,,,func slow with the routed partition; 34.7 ps across partition boundaries; misses on intake row counts and rf_st_data hold; ideal top clock
vlsu_bank_06,2026-12-25,2c63f37,vlsu_bank,signoff,0.0476,0,0.0076,,0,2594.6,rebuilt from synthesis with the scan end inverters connected at placement; SIGNOFF PASS with the figures of run 05
vlsu_05,2026-12-25,2c63f37,vlsu,place,-0.0283,,,208065,,,pins on M5 along the partition edge one track apart; M6 band closed; 18.2% of the die over capacity
vlsu_05,2026-12-25,2c63f37,vlsu,place,-0.0211,,,222834,,,the same with M6 straps every 21.6 um at the partitions' own offsets; 18.7%
vlsu_05,2026-12-25,4be5443,vlsu,place,-0.0675,,,217307,,,pins in an M5 grid over the partition's spine end; straps lined up; 20.5%; trials of run 05 in its record
vlsu_05,2026-12-25,4be5443,vlsu,cts,-0.0878,-0.910,0.0084,,,,latency 144.4 to 390.0 ps; 9301 hold buffers; setup repaired with scan_en low
vlsu_05,2026-12-25,4be5443,vlsu,global_route,-0.2851,-42.24,-0.0556,154168,,,no repair on routed estimates; 21.5% of the die over capacity
vlsu_05,2026-12-25,4be5443,vlsu,route,,,,,753497,,detailed routing stopped after its first pass: 753 pins under M6 supply pairs had no room for a via
vlsu_bank_07,2026-12-25,1e492e9,vlsu_bank,final,0.0030,0,0.0192,,0,,pins in the M5 grid 2.1 to 29.1 um from the spine edge; hold margin 25 ps
vlsu_bank_07,2026-12-25,1e492e9,vlsu_bank,signoff,0.0730,0,0.0087,,0,2789.5,SIGNOFF PASS with the pin grid; ir 0.32%; clock 205 ps with 55 ps skew
vlsu_06,2026-12-25,5882dcd,vlsu,place,-0.0840,,,,,,pin rows off the M6 pairs; 21.9% of the die over capacity
vlsu_06,2026-12-25,1e492e9,vlsu,cts,-0.0857,-1.225,0.0047,,,,placement parasitics; partition clock pins behind two buffers
vlsu_06,2026-12-25,1e492e9,vlsu,global_route,-0.3015,-116.76,-0.0677,217001,,,23.1% of the die over capacity; not repaired
vlsu_06,2026-12-25,80e805d,vlsu,route,,,,,879296,,detailed routing stopped after its first pass: 336519 shorts on M6 and 263091 on M7
vlsu_06,2026-12-25,80e805d,vlsu,signoff,-0.1621,,-0.0186,,879296,,"not signed off: routing, lvs, drc, slack, electrical, clocks fail; power and ir did not run"
vlsu_07,2026-12-25,9fce71c,vlsu,place,-0.0473,-0.687,,143395,,,column st_data registers; fill and drain words by bank; 19.8% of the die above 100%; trials in the run record
vlsu_07,2026-12-25,9fce71c,vlsu,cts,-0.1431,-7.267,0.0036,,,,worst path dma_return_ready to the return queue's entry clock gates
vlsu_07,2026-12-25,9fce71c,vlsu,global_route,-0.3105,-77.736,-0.0551,109431,,,20.4% of the die above 100%; not repaired
vlsu_07,2026-12-25,9fce71c,vlsu,route,,,,,508453,,detailed routing stopped after its first pass: 159789 shorts on M7 and 141888 on M6
vlsu_07,2026-12-25,9fce71c,vlsu,signoff,-0.2139,,-0.0080,,146520,12838,"not signed off: routing, lvs, drc, slack, ir, levels open; design failed on a 13th bench run (since folded into reset_both); electrical and record pass"
vlsu_bank_07,2026-12-25,6d9c027,vlsu_bank,signoff,0.0730,0,0.0087,,0,2789.5,SIGNOFF PASS again on the unchanged layout with the unit's bench of the column store registers
vlsu_07,2026-12-25,8ea9fc5,vlsu,flat,-0.2139,,-0.0080,,,,both levels flat with sign-off's extraction; func SS setup -213.9 ps; FF hold -8.0 ps; shift passes at SS; insertion 462.2 ps and skew 71.4 ps at SS
vlsu_bank_08,2026-12-25,d4b788a,vlsu_bank,place,0.0333,0,,1956,,,outline 139.32 x 69.66 um with its long edge on the spine; SRAMs in one row upside down; pins in bit order; 10.8% of the die above 100%; trials in run vlsu_08's record
vlsu_bank_08,2026-12-25,d4b788a,vlsu_bank,final,0.0273,0,0.0156,,0,,20 um memory channels; slew margin 35%; routed buffers and hold repaired again
vlsu_bank_08,2026-12-25,d4b788a,vlsu_bank,signoff,0.0460,0,0.0164,,0,2850.2,SIGNOFF PASS on the new outline; ir 0.35%; clock 211.3 ps with 39.9 ps skew
vlsu_08,2026-12-25,d4b788a,vlsu,place,-0.1067,,,50275,,,partitions in two columns on two spines; sensor in the back channel; top stage by lane beside the sensor; 21.7% of the die above 100%; trials in the run record
vlsu_08,2026-12-25,d4b788a,vlsu,cts,-0.2218,-11.230,0.0017,,,,worst path dma_return_ready to the return queue's entry gates
vlsu_08,2026-12-25,d4b788a,vlsu,global_route,-0.7850,-338.280,-0.2542,41345,,,14.9% of the die above 100% (run 07: 109431 and 20.4%); not repaired; worst from the load crossbar's select registers
vlsu_08,2026-12-25,d4b788a,vlsu,route,,,,,348672,,detailed routing stopped after two rounds: 105833 shorts on M6 and 63954 on M7 (run 07: 508453)
vlsu_08,2026-12-25,d4b788a,vlsu,signoff,,,,,,,the sign-off command's power and ir checks alone: drop 5.40% on VDD and 4.86% on VSS against 1.5%; 3.89% and 1.61% at the sensor's supply pins (make sensor-ir); the other checks not run
vlsu_09,2026-12-25,f3a2cb9,vlsu,place,-0.2076,-4.340,,5826,,,placement regions narrowed to their registers; setup repair without buffering moves; 10.5% of the die above 100%; trials in the run record
vlsu_09,2026-12-25,f3a2cb9,vlsu,cts,-0.1926,-14.222,0.0038,,,,worst path dma_return_ready to the return queue's entry gates; 13270 hold buffers
vlsu_09,2026-12-25,f3a2cb9,vlsu,global_route,-0.3937,-68.475,-0.0982,10996,,,15.6% of the die above 100% (run 08: 41345 and 14.9%); not repaired; worst from the fill line's word select to column 0
vlsu_09,2026-12-25,f3a2cb9,vlsu,route,,,,,357562,,detailed routing stopped after two rounds: 99461 shorts on M6 and 85303 on M7 (run 08: 348672)
vlsu_09,2026-12-25,f3a2cb9,vlsu,signoff,-0.4039,,-0.0488,,139770,12763,"SIGNOFF FAIL: 22 passed; electrical (51 slew pins) and record failed; routing, ir (5.21%), drc (37458 markers), lvs (412 shorts), slack and levels open; flat timing -403.7 ps setup and -48.8 ps hold; insertion 533.1 ps with 100.2 ps skew"
vlsu_bank_08,2026-12-25,20af1f5,vlsu_bank,signoff,0.0460,0,0.0164,,0,2850.2,"same layout as at d4b788a; drop judged with the feed only where the top's M6 pairs cross the M5 straps: 1.33% against 0.5%, so SIGNOFF OPEN with 26 checks passing"
vlsu_10,2026-12-26,09441c7,vlsu,place,-0.1385,-0.211,,12424,,,"M8 and M9 pairs every 5.4 um; another placement draw: first routes 344557 tracks over, 12.9% of the die above 100%"
vlsu_10,2026-12-26,09441c7,vlsu,cts,-0.2251,-17.863,0.0018,,,,worst path dma_return_ready to the return queue's entry gates; 13493 hold buffers
vlsu_10,2026-12-26,09441c7,vlsu,global_route,-0.3746,-125.366,-0.1076,17661,,,18.8% of the die above 100% (run 09: 10996 and 15.6%); not repaired
vlsu_10,2026-12-26,09441c7,vlsu,route,,,,,420688,,detailed routing gave up after its first pass: 139205 shorts on M6 and 101486 on M7
vlsu_10,2026-12-26,09441c7,vlsu,signoff,-0.2756,,-0.0332,,154280,12820,"SIGNOFF OPEN: 22 passed; routing, ir (2.33%), drc (29285 markers), lvs (769 shorts), slack, electrical (168 slew pins), levels and record open; sensor drop 1.71%; flat insertion 571.7 ps with 87.6 ps skew"
vlsu_11,2026-12-26,7cbc04e,vlsu,place,-0.1332,-0.382,,11226,,,"chains stitched one clock gate at a time within 60 um squares: 302 hops between gates (9319 in run 10); 12.3% of the die above 100%; 4 threads"
vlsu_11,2026-12-26,7cbc04e,vlsu,cts,-0.1875,-16.052,0.0024,,,,"3265 hold buffers (13493 in run 10), 393 of them on shift hops; no end misses setup that met in run 10"
vlsu_11,2026-12-26,7cbc04e,vlsu,global_route,-0.6301,-100.750,-0.0765,21106,,,"18.7% of the die above 100%; a backwards location order of run 10 gave 21895; not repaired"
vlsu_10,2026-12-26,c7a1de4,vlsu,flat,-0.2747,,-0.0332,,,,"flat timing by clock sink group at SS: partition flops 488.8 to 568.9 ps, SRAMs 524.1 to 571.7 ps, top flops 484.1 to 561.5 ps, sensor 497.2 ps; skew 87.6 ps; shift hold -0.9 and -33.2 ps"
vlsu_12,2026-12-26,cf231b7,vlsu,place,-0.0840,,,6712,,,"first layout of revision 1: 35311 synthesized cells, die 286.97 x 310.96 um, 533 partition pins; 12.1% of the die above 100%"
vlsu_12,2026-12-26,cf231b7,vlsu,cts,-0.1014,,,,,,"2787 hold buffers"
vlsu_12,2026-12-26,cf231b7,vlsu,global_route,-0.3350,,,66453,,,"18.9% of the die above 100%, along the middle channel and both spines near it: the crossbars' muxes all at the north end and the fill and store row registers in the north half; not repaired"
vlsu_bank_09,2026-12-26,c622d93,vlsu_bank,place,,,,456,,,"revision 1: 128.52 x 64.26 um, 54.9% placed, 533 pins"
vlsu_bank_09,2026-12-26,c622d93,vlsu_bank,signoff,0.0485,0,0.0135,,0,1693.6,"SIGNOFF OPEN: 27 passed; ir 1.33% at the reorder RAM against 0.5%; clock 178.3 ps with 20.0 ps skew; 10392 placed cells"
vlsu_13,2026-12-26,1ba2745,vlsu,place,0.0072,,,3005,,,"crossbar stages and muxes placed freely (62906 with the muxes in the stage regions, 47953 without); 8.5% of the die above 100%"
vlsu_13,2026-12-26,1ba2745,vlsu,cts,-0.0573,,,,,,"tree stage's setup repair without moving buffers (-2.2 ps and 44268 tracks after the tree with the full repair); 1625 hold buffers"
vlsu_13,2026-12-26,1ba2745,vlsu,global_route,-0.1872,,,2463,,,"8.8% of the die above 100%; crossbar nets in the spines next to the middle channel; a trial with the partition's buses interleaved over the whole edge gave 726"
vlsu_bank_10,2026-12-26,143b5a5,vlsu_bank,route,,,,5,0,,"same RTL as vlsu_bank_09; wide buses interleaved by bit over the whole pin edge; 0 routing violations"
vlsu_14,2026-12-26,143b5a5,vlsu,place,0.0107,,,1645,,,"all of run 13's changes and the partition's interleaved pin edge; 7.0% of the die above 100%"
vlsu_14,2026-12-26,143b5a5,vlsu,cts,-0.0440,,,,,,"1231 hold buffers; worst rows_owed to dma_fill_ready"
vlsu_14,2026-12-26,143b5a5,vlsu,global_route,-0.0934,,,1374,,,"8.4% of the die above 100%, thin: north spine, the sensor's north edge, the east end of the north spine; not repaired"
vlsu_bank_10,2026-12-26,aef6483,vlsu_bank,signoff,0.0430,0,0.0176,,0,,"SIGNOFF OPEN: 27 passed; ir 1.33% at the reorder RAM against 0.5%; clock 187.8 ps with 32.9 ps skew; 10112 placed cells"
vlsu_15,2026-12-26,aef6483,vlsu,global_route,-0.1092,,,2224,,,"trial, not kept: dma_return_data within 60 um of the die's middle instead of by lane; setup +0.9 ps after the tree, the return pins crowded the east edge at the north spine"
vlsu_16,2026-12-26,bc9ea8c,vlsu,place,-0.0120,,,939,,,"run 14's flow with the fill room registered; 5.9% of the die above 100%"
vlsu_16,2026-12-26,bc9ea8c,vlsu,cts,-0.0782,,,,,,"1458 hold buffers; worst drain_pending to dma_drain_ready"
vlsu_16,2026-12-26,bc9ea8c,vlsu,global_route,-0.1092,,,800,,,"M7 554, M6 60; 7.1% of the die above 100%, thin, worst over the sensor's north edge; not repaired"
vlsu_17,2026-12-26,11789ef,vlsu,place,-0.0040,,,866,,,"run 16's flow with the issue queue room registered"
vlsu_17,2026-12-26,11789ef,vlsu,cts,-0.0480,,,,,,"1600 hold buffers; worst u_dma_port.drain_used to dma_drain_ready"
vlsu_17,2026-12-26,11789ef,vlsu,global_route,-0.0853,,,1802,,,"M7 1207, M6 272; 8.0% of the die above 100%; within the spread of placement draws since run 13; not repaired"
vlsu_16,2026-12-26,bc9ea8c,vlsu,route,,,,,237119,,"a measurement on a copy, started with 800 tracks over after the tree: the router rested after two starts; 74278 M6 shorts, 34262 V6 cut spacing, 31778 M7 shorts, along both spines, the back channel's east half and the middle channel north of the sensor"
vlsu_18,2026-12-26,650562e,vlsu,route,,,,59333,300250,,"trial, not kept: half of M6 and M7 held back in the global route over each partition's 15 um pin band; the route after the tree overflowed by 59333 tracks (M7 49255) and detailed routing rested at 300250, so the demand over the pin bands exceeds half their tracks"
vlsu_bank_11,2026-12-26,144fa26,vlsu_bank,signoff,0.0430,0,0.0176,,0,,"SIGNOFF PASS: 28 passed; six pairs of 0.408 um M5 straps every 1.35 um over the reorder RAM; drop 0.461% and 0.448% at a 256x64 SRAM (1.33% at the reorder RAM before); 153 feed points a rail"
vlsu_19d,2026-12-26,8f09d7e,vlsu,route,-0.6366,,,1125,225841,,"trial on run 17's flow: the partition's edge traffic in two pin rows over its far end; trial routing expected 417470 violations (run 17: 471408); detailed routing rested at 225841; setup at the global route, not repaired"
vlsu_19j,2026-12-26,8f09d7e,vlsu,route,-0.1230,,,328,14,,"trial: the top's held nets on M2 to M7, partition unchanged; trial routing expected 15432; detailed routing closed in 7 rounds to 14 markers, all between partition and sensor obstructions 12 to 56 nm apart"
vlsu_19k,2026-12-26,8f09d7e,vlsu,global_route,,,,,,,"trial: no net held to any layer; trial routing expected 15063 violations, 0.8 a net; kept as 5d15cc6"
vlsu_19m,2026-12-26,8f09d7e,vlsu,route,,,,,0,,"trial k with the central partitions turned 0.1 um further from the sensor (e65ed4c): detailed routing closed to no marker in 16 minutes"
vlsu_20,2026-12-26,e65ed4c,vlsu,eco,-0.0878,-0.9156,0.0101,4143,0,,"first routed top: no net held to a layer, setup sizing on the global route, ECO stage; detailed routing closed with no marker in 22 minutes; misses on port paths only (rf_op_store to rf_op_ready -87.8 ps, dma_return_ready to the DMA port's control registers -75.6 ps)"
vlsu_21,2026-12-26,3f1a235,vlsu,signoff,-0.0803,-0.128,,1039,0,,"ECO joins rf_op_store's gate to the port buffers; DMA control ports and registers in the middle of the east edge; sign-off: routing and LVS clean, hold met, setup -80.3 ps (return credit counter behind three hold buffers), scan_out[14] -29.8 ps, 15 scan enable pins over the slew limit, drop 1.70% and 1.55% at 23.5 mW (partitions by their Liberty alone), 6 M4.S.2 markers inside u_bank0; flat func SS setup -94.4 ps, insertion 394.4 ps, skew 54.6 ps"
vlsu_bank_12,2026-12-26,fb1ad16,vlsu_bank,signoff,0.0430,0,0.0176,,0,,"SIGNOFF PASS (29 checks) on the partition's GDS as written again by its final stage; same figures as vlsu_bank_11"
vlsu_22,2026-12-26,43473aa,vlsu,signoff,-0.0175,-0.0882,,1039,0,89139,"SIGNOFF OPEN, 25 passed: routing, LVS, clocks and levels pass, hold met; setup -17.5 ps on dma_return_ready to the return queue's read copies, scan_out[14] -2.9 ps; one pin at 327 ps slew and the sensor's code[2] at 25 fF; drop 1.78% and 1.67% at 259.6 mW with the bumps fed over 16 um pads; 6 M4.S.2 markers inside u_bank0; flat func SS setup -31.1 ps, insertion 394.8 ps, skew 56.5 ps; sensor supply 1.006% on VDD"
vlsu_bank_13,2026-12-26,d864bb9,vlsu_bank,signoff,0.0558,0,0.0174,,0,8259,"SIGNOFF PASS (28 checks, figures recorded): 25 supply vias beside memory signal pins left out; each chain runs out and back over two of four bands, clock to scan_out[0] 278 ps at SS (352 before)"
vlsu_23,2026-12-26,20e057c,vlsu,signoff,0.0078,0,0.0055,670,,89139,"ECO bypasses hold buffers on setup misses and buffers limit pins; sensor registers beside the sensor; bump array placed by the sensor; open rail end east of the sensor blocked; sign-off (stopped in DRC): setup, hold and limits met, drop 1.64% and 1.55% at clock tree buffers at open rail ends beside partitions; flat timing passes, insertion 453.9 ps, skew 68.5 ps; sensor supply 0.905% and 0.846%"
vlsu_24,2026-12-26,33822e6,vlsu,signoff,0.0060,0,0.0075,1135,0,89139,"SIGNOFF PASS (29 checks, figures recorded): a pair of M5 straps at each end of the channels' rails beside a partition; drop 1.355% and 1.318% at 260.2 mW; sensor supply 0.904% and 0.846%; flat func SS setup -0.5 ps on dma_fill_data[8] (port budget from the unit's mean arrival), insertion 387.5 ps, skew 55.9 ps"
vlsu_25,2026-12-26,1139c7f,vlsu,signoff,0.0057,0,0.0071,1135,0,89139,"SIGNOFF PASS (29 checks, figures recorded): ECO rounds repair setup to 30 ps; flat timing passes in both modes at both corners (func SS setup +2.1 ps), insertion 387.5 ps, skew 56.0 ps; drop 1.355% and 1.318% at 260.2 mW; sensor supply 0.904% and 0.846%"
release_1_0,2026-12-26,95a7ec5,both,signoff,0.0057,0,0.0071,1135,0,89139,"make signoff on a clean clone: SIGNOFF PASS for vlsu_bank (29 checks) and vlsu (30 checks, record included); every own check passes; figures equal to runs vlsu_bank_13 and vlsu_25"
vlsu_26,2026-12-27,7f65209,vlsu,eco,-0.0647,-0.9716,0.0085,,0,,"RTL mends of f589057 in one synthesis draw (64 ps short by its estimate); tree -106.2 ps; the route left one M2 short at the sensor's corner, now rerouted by the route stage; ECO rounds end at -64.7 ps, 867 endpoints (scan_out[14], DMA credit counters, sequencer engines)"
vlsu_27,2026-12-27,df44464,vlsu,final,0.0008,0,0.0071,2309,0,,"best of four synthesis draws (43 ps short by the estimate); tree -29.2 ps, global route -127.9 ps; ECO +0.8 ps read at both corners; flat timing func SS -8.2 ps on eleven input paths (dma_fill_data[22] -2.9 ps at SS alone); a trial with ECO rounds of any gain ended the same and was not kept"
vlsu_28,2026-12-27,df44464,vlsu,final,-0.0063,-0.0063,0.0072,,0,,"trial on df44464 with working changes that 95b87c4 commits in their final form: ECO stage asks every clk port for 10 ps more; every path 15.7 ps or more except rf_op_store to rf_op_ready -6.3 ps"
vlsu_29,2026-12-27,df44464,vlsu,final,-0.0063,-0.0063,0.0072,,0,,"trial on df44464 with working changes that 95b87c4 commits in their final form: the 10 ps on input ports only; rf_op_store to rf_op_ready still -6.3 ps behind three repeaters that the rounds added"
vlsu_30,2026-12-27,df44464,vlsu,final,-0.0003,-0.0003,0.0072,,0,,"trial on df44464 with working changes that 95b87c4 commits in their final form: rf_op_store at its plain budget; that path -0.3 ps"
vlsu_bank_14,2026-12-27,f589057,vlsu_bank,signoff,0.0558,0,0.0174,,0,8259,"SIGNOFF PASS (28 checks, figures recorded): partition RTL and flow unchanged, same layout as vlsu_bank_13; power 29.54 mW with the new bench's activity"
vlsu_31,2026-12-27,95b87c4,vlsu,signoff,0.0150,0,0.0074,2309,0,89139,"SIGNOFF PASS (29 checks, figures recorded): the ECO stage joins the rf_op_store path again after its rounds; flat timing passes (func SS setup +8.2 ps), insertion 425.4 ps, skew 54.4 ps; drop 1.354% and 1.317% at 259.7 mW; sensor supply 0.904% and 0.846%"
release_1_1,2026-12-27,d415689,both,signoff,0.0150,0,0.0074,2309,0,89139,"make signoff on a clean clone: SIGNOFF PASS for vlsu_bank (29 checks) and vlsu (30 checks, record included); every own check passes; make views passes; figures equal to runs vlsu_bank_14 and vlsu_31"
vlsu_32a,2026-12-27,f6fa8b9,vlsu,eco,-0.0293,-0.0972,0.0101,,0,,"trial on f6fa8b9 with the sensor's grid drawn as M7 pairs in the power stage, not committed: the placer redrew the whole placement; the ECO stage ended at -29.3 ps (rf_op_store to rf_op_ready, dma_return_ready to the return count behind two hold buffers, the sequencer's engines); not kept"
vlsu_bank_15,2026-12-27,7f1ce96,vlsu_bank,signoff,0.0558,0,0.0174,,0,8259,"SIGNOFF PASS (29 checks, record within 2% of vlsu_bank_14): the partition rebuilt unchanged, the same layout as vlsu_bank_14"
vlsu_32,2026-12-27,7f1ce96,vlsu,signoff,0.0096,0,0.0074,2309,0,89139,"SIGNOFF PASS (29 checks, figures recorded): the sensor-supply stage replaces the sensor's via stacks (M7.W.2, V6.S.1-2-3, V7.M7.EN.1 in release 1.1) by M7 and M8 straps on the routed top; 117 nets routed again, two clock nets mended in place; drc also passes at seed 1; make cut-spacing passes on both levels; flat timing passes (func SS setup +6.1 ps), insertion 425.6 ps, skew 54.3 ps; drop 1.353% and 1.310% at 259.7 mW; sensor supply 0.526% and 0.470%"
