run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,notes
top_place_1,top,place,-1412.9,-381317.5,-8.7,,,,,provisional lane views; older 140 x 172 um lane; hresetn timed into core shadow registers through the shift-mode reset bypass
top_place_2,top,place,-79.4,-2478.1,-8.7,,,,,bypass cut in layout; repair kept thresholds; divider remainder and merge credit paths
top_place_3,top,place,1.8,0.0,-8.7,,,,,repair may swap thresholds; SLVT 7.6%
top_place,top,place,15.7,0.0,-8.6,,,5724.2,47.2,estimate on provisional views of the placed 160.7 x 150.4 um lane; ideal clocks; die 1000.3 x 166.3 um; utilization is of the strip rows; SLVT 11.8%; early sign-off PARTIAL with 5 of 5 checks passed
top_trunk,top,trunk,-65.1,-3117.0,-97.5,,,6100.3,50.3,estimate on views of the lane with its tree; lane clock pins 295.1 to 298.3 ps (spread 3.2 ps); no repair after the tree
top_trunk_5,top,trunk,-32.7,-388.6,-126.3,,,,,trial at NUM_LANES 5 with the six-lane outline; die 833.6 x 166.3 um (5.01 to 1); lane clock pins 328.8 to 330.5 ps; build not kept
top_trunk_7,top,trunk,-93.0,-5827.8,-187.4,,,,,trial at NUM_LANES 7 with the six-lane outline; die 1167.0 x 166.3 um (7.02 to 1); lane clock pins 329.6 to 331.0 ps; build not kept
top_place_4,top,place,11.6,0.0,-8.7,,,5585.1,46.1,lane rebuilt with the same 160.7 x 150.4 um outline and its views written again; SLVT 9.7%; early sign-off PARTIAL with 5 of 5 checks passed
top_trunk_2,top,trunk,-31.6,-347.9,-67.7,,,5954.4,49.1,views of the rebuilt lane with its tree (mean register latency 194.8 ps); lane clock pins 296.2 to 296.9 ps; top taps 482.0 to 507.2 ps against 491.4 ps; no repair after the tree
top_trunk_5_2,top,trunk,-53.4,-4725.2,-60.6,,,,,trial at NUM_LANES 5 on the rebuilt lane views; placement +1.3 ps; lane clock pins 328.9 to 330.4 ps; build not kept
top_trunk_7_2,top,trunk,-211.0,-13504.7,-93.2,,,,,trial at NUM_LANES 7 on the rebuilt lane views; placement -120.4 ps at lut_valid of g_lane_6.u_lane_6; lane clock pins 328.2 to 329.7 ps; build not kept
lane_synth_6,lane,synthesis,,,,,,13635.5,,"50,543 cells and 12,320 registers with the fraction registers copied per pixel; area includes 6,180 um2 of macros; the first synthesis (50,282 cells) set NUM_LANES to 6"
lane_place_outline,lane,place,17.2,0.0,,,,,64.2,"six-lane outline with a 158.54 x 148.23 um core; one tie per line store instead of 788 tie buffers; 59,433 cells"
lane_cts_macros_on_tree,lane,cts,2.3,0.0,10.0,,,9459.2,,"estimate; macro clock pins hung on tree nets: registers 218 to 315 ps and macros 33 ps late; hold buffers 3.14%"
lane_cts_macro_buffers,lane,cts,3.1,0.0,10.0,,,9204.1,,"estimate; a BUFx12f for each macro on a trunk net: registers 205 to 230 ps and macros 17 ps ahead; hold buffers 2.01%"
lane_groute_rows_abutted,lane,groute,3.1,0.0,10.0,131,,9334,66.0,"estimate; M6 over its reserve at the store columns, 13 edges after repair"
lane_groute_row_channel,lane,groute,-3.2,-5.9,10.0,10,,9535,66.9,"estimate; 4 um channel between the store rows, halo pins in the band without macros, M6 reserve 15%; 6 edges after repair"
lane_route_straps,lane,route,,,,,727,,,"711 markers where an M5 strap pair stood over the pins of u_test.g_store[1]"
lane_route_channels,lane,final,8.7,0.0,6.5,2,6,9535.7,66.9,"pin channels centred between strap pairs; extracted, setup at SS and hold at FF; registers 194 to 230 ps; hold buffers 4.11%"
lane_route_balanced,lane,final,9.6,0.0,8.4,5,33,9460.6,66.6,"macro buffers balanced by the tree and then moved up; registers 201 to 225 ps and macros 15 ps ahead; hold buffers 3.50%; sign-off slack and clocks pass, electrical fails on 92 ports without a buffer"
lane_route_track_phase,lane,route,,,,5,45,,,"both pin edges of a pair on one M5 track phase; the markers stay at the pin edges of the plain macros"
lane_route_ports,lane,final,11.8,0.0,8.6,4,15,9609.3,67.2,"a buffer on every port, plain macros one M4 track higher, two repair rounds took 57 markers to 15; registers 192 to 219 ps and macros 173 to 218 ps; hold buffers 3.10%; sign-off slack and electrical pass"
lane_route_final,lane,final,12.0,0.0,9.3,10,15,9713.5,67.6,"insertion buffer at the root; extracted, setup at SS and hold at FF; registers 225.6 to 249.5 ps and macros 204.7 to 246.2 ps; hold buffers 3.37%; GDS and views written"
lane_route_names,lane,final,12.0,0.0,9.3,10,15,9713.5,67.6,"rebuilt from the floorplan with the tie and macro clock nets named apart from their cells; same figures at every stage"
top_groute_12um,top,groute,,,,13940,,,,12 um strip on provisional views; no layer reserve; 13463 gcell edges short in the middle of the strip where 710 signal and 154 clock nets cross; 208 at 14 um and none at 16 um; not kept
top_trunk_3,top,trunk,0.6,0.0,-3.6,,,6108.3,37.8,16 um strip; views of the routed lane snapshot (latency 124.0 ps); lane clock pins 260.9 to 263.7 ps; top registers 325.8 to 427.4 ps against 386.5 ps; 94 clock gate copies; hold buffers 2.25%; placement wires
top_groute,top,groute,-100.6,-4493.0,-18.7,0,,6896.5,42.7,legs padded and taps delayed on the global routes; lane clock pins 342.2 to 345.1 ps; top registers mean 471.4 ps against 468.0 ps; hold buffers 7.76%
top_route_1,top,route,,,,,314,,,stopped after ten iterations; 288 M7 shorts from hold buffers on stream and scan nets that run straight into the lanes; those nets now kept free of repair
top_route,top,final,-103.6,-2165.0,-29.3,0,0,6896.5,42.7,extracted; lane clock pins 344.0 to 379.6 ps (padding on global routes overshoots); top registers 426.1 to 530.0 ps; hold buffers 7.76%; IR VDD 2.43% and VSS 1.76%; GDS with the lane GDS
top_route_nopad,top,route,-141.8,-9050.7,-52.8,,,,,no padding on global routes and repair on extracted wires; every routed repair round taken back; stopped and not kept
top_trunk_4,top,trunk,4.5,0.0,-16.2,,,6131.7,37.9,routed lane's own views (latency 230.7 ps with the lane's wires); the earlier top rows read views without lane wires; lane clock pins 259.3 to 260.1 ps; top registers 457.4 to 545.9 ps against 490.3 ps; hold buffers 2.42%; placement wires
top_groute_2,top,groute,-55.1,-2562.6,-30.7,5,,6785.5,42.0,legs padded and taps delayed on the global routes; lane clock pins 323.4 to 325.7 ps; top registers mean 566.5 ps against 555.3 ps; hold buffers 6.34%
top_route_2,top,final,-68.8,-2582.2,-42.9,0,0,6785.5,42.0,kept; extracted; lane clock pins 333.7 to 375.7 ps; top registers 526.3 to 655.3 ps; hold misses are lane scan outputs; hold buffers 6.34%; IR VDD 2.13% and VSS 1.94% with 185 mW lanes; GDS with the lane GDS
top_trunk_5,top,trunk,-39.0,-1438.5,-17.0,,,6117.0,37.8,current RTL (no reset bypass; m_axis_tlast registered); lane latency 230.7 ps measured again on the project's own routed lane; scan_en tree by position (425 repair buffers taken out); 111 clock gate copies; lane clock pins 259.4 to 261.1 ps; top registers 422.5 to 540.3 ps against 490.7 ps; hold buffers 2.52%; placement wires
top_groute_3,top,groute,-91.5,-17277.9,-74.2,1,,6984.5,43.2,legs padded and taps delayed on the global routes; lane clock pins 348.8 to 352.1 ps; top registers mean 587.0 ps against 581.4 ps; hold buffers 8.15%
top_route_3,top,final,-112.2,-13678.1,-54.6,0,0,6984.5,43.2,not kept; extracted without the ECO; lane clock pins 354.4 to 386.9 ps (spread 32.5 ps); top registers 529.2 to 685.6 ps; hold SS -50.2 ps
top_eco_1,top,final,-103.7,-13316.8,-19.1,0,0,6984.0,43.2,kept; five lane leaf buffers swapped on extracted arrivals and routed again; lane clock pins 366.9 to 383.2 ps (spread 16.3 ps); top registers 529.2 to 685.6 ps; hold SS -10.4 ps; hold buffers 8.15%; flat partition skew 35.1 ps at SS; GDS with the lane GDS
top_eco_2,top,final,-92.8,,-30.3,0,0,6984.3,43.2,not kept; as top_eco_1 plus a scan_en root buffer at the port; the rerouted legs moved the lane clock pins to 372.4 to 396.7 ps (spread 24.2 ps); top registers up to 703.7 ps
top_eco_pads,top,final,-112.2,,-54.6,0,0,6983.6,43.2,not kept; ECO that also takes out the global-route delay buffers ahead of lanes 0 1 2 and 5; lane clock pins 325.2 to 351.8 ps (spread 26.6 ps); top registers 27 ps late against the lanes; hold SS -46.1 ps
lane_eco,lane,final,3.6,0.0,9.4,0,0,9659.8,67.4,"ECO stage after detailed routing: 26 M4 markers at line-store pins cleared in one round with no slack lost; south inputs held with -50 ps minimum delay; hold buffers 4.02%; registers 223.8 to 251.7 ps"
top_anchors,top,groute,,,,54,,,,"registers of each unit held near its lane for the first placement; 21 clock gate copies; 54 gcell edges short above lanes 3 and 4; not kept"
top_head,top,final,-78.0,,-28.4,0,0,6667.3,,"committed flow on this build at seven threads; lane clock pins 342.8 to 345.9 ps; top registers 513.8 to 644.7 ps; hold buffers 6.16%; setup misses on the stream and scan inputs into the lanes and the drift-loop dividers; hold misses on the lane scan outputs"
exp_trunk,top,final,-54.3,,-22.7,0,0,6644.1,,"gate taps on single legs with their own delay chains; hold buffers 5.30%; top registers 557.0 to 623.1 ps; lane clock pins 344.7 to 375.4 ps, over both lane-pin budgets; not kept"
exp_gates,top,final,-6.0,,-5.6,0,0,6895.8,,"delay chains before each clock gate with the gate taps kept; top registers 564.2 to 622.8 ps; lane clock pins 351.4 to 364.9 ps; hold buffers 8.16%; not kept"
top_v4,top,final,-1.2,,-3.5,0,0,6759.2,,"lane south inputs -32 ps and scan outputs -20 ps minimum delay; top scan inputs 320 ps; lane clock pins 335.9 to 355.2 ps; top registers 505.2 to 615.1 ps; hold buffers 5.30%"
top_v6,top,final,-7.3,,-6.0,0,0,6800.0,,"trunk rule without double width; ECO stage repairs the last timing misses; lane clock pins 311.9 to 315.9 ps; hold buffers 7.09%"
exp_margin,top,final,-6.5,,-11.8,0,0,6772.2,,"four threads; global-route hold margin 2 ps; hold buffers 5.65%"
top_v7,top,final,2.6,,-15.1,0,0,6948.2,,"lane south inputs -22 ps and scan outputs -35 ps; stream hold at FF short; hold buffers 5.07%"
top_v8,top,final,-6.2,,3.7,0,0,6574.4,,"lane south inputs -40 ps; lane clock pins 312.4 to 314.1 ps; top registers 483.2 to 596.2 ps; hold buffers 4.78%; IR VDD 2.23%"
top_v9,top,final,1.5,,3.7,0,0,6573.8,,"kept; M8 and M9 straps 2.0 um; lane clock pins 315.0 to 316.6 ps; top registers 484.6 to 597.7 ps; hold buffers 4.78%; own IR VDD 2.01% and VSS 1.76%"
lane_v8,lane,final,2.5,0.0,9.5,0,0,9634.3,67.3,"kept; south inputs -40 ps and scan outputs -35 ps minimum delay; BUFx4f insertion buffer; registers 219.6 to 248.7 ps, macros 198.6 to 249.6 ps; hold buffers 3.91%; 8 router markers cleared by the ECO"
signoff_lane_v8,lane,signoff,4.8,0.0,8.6,0,0,9452.6,67.3,"SIGNOFF PASS, 28 checks; IR 0.81%; 164.9 mW"
signoff_top_v10,top,signoff,-3.9,-4.3,4.0,0,0,6534.2,,"SIGNOFF OPEN after the configuration fixes, 25 checks pass; IR 5.96% and 6.19% with each lane loaded at one node (open, tool); one scan-enable slew and port buffers open; 1001.4 mW"
ci_clean_clone,both,final,1.5,,3.7,0,0,,,"CI from a clean clone at four threads in 19.9 minutes; same final slacks as the eight-thread build; gates without findings; both levels equal"
lane_v10,lane,final,5.20,0.0,9.50,0,0,9646.2,67.4,"lane_index and test_mode gone; east halo pins at the height of the facing west pins; hold buffers 3.67%"
lane_v11,lane,final,2.89,0.0,9.45,0,0,9682.0,67.5,"port budgets from the flat run, scan outputs at -55 ps; ECO setup repair on the extracted wires (2 cells)"
lane_v12,lane,final,5.19,0.0,9.53,0,0,9719.6,67.7,"scan outputs back at -35 ps; sign-off: 7 pins over the slew limit and one port without a buffer"
lane_v13,lane,final,3.50,0.0,8.18,0,0,9653.3,67.4,"kept; port buffers kept from repair, slew repair in the ECO; registers 210.4 to 233.3 ps; hold buffers 4.13%"
top_v11,top,final,-51.4,,8.2,0,0,6717.4,,"port buffers and four rows under the lanes; the stream inputs through the port buffer; hop registers up to 613 um from their lane"
top_v12,top,final,-38.8,,,0,0,6744.9,,"lane port registers held over their lane pins (1,331)"
top_v13,top,final,-68.0,,-0.6,0,0,6693.5,,"with the inverters behind QN (2,160 cells); lane scan outputs at -55 ps broke the top's scan_out ports; halo nets buffered in the strip"
top_v14,top,final,2.8,,5.2,0,0,6652.6,,"halo nets kept from repair; lane clock pins 309.9 to 311.0 ps; own IR 2.03% and 2.01% with M8 and M9 widened"
top_v15,top,final,3.4,,7.8,0,0,6738.5,,"bump array 4 um north, M8 offset; own IR 1.85% and 2.004%; sign-off hold -2.9 ps on the stream into lane 1"
exp_m7,top,final,-4.3,,-7.4,0,0,6643.0,,"four threads; M7 straps on 7.2 um; own IR 1.25% and 1.27%; lane clock pins 333.3 to 357.8 ps, spread 24.4 ps; not kept"
top_v16,top,final,-31.6,,7.8,0,0,6745.3,,"M7 straps on 9.6 um, on lane_v13; own IR 1.68% and 1.57%; drift-loop divider"
top_v16b,top,final,1.0,,4.4,0,0,6746.3,,"ECO may change a flop's threshold; sign-off setup -9.1 ps on the table-write pipe of lane 5"
top_v16c,top,final,7.9,,4.2,0,0,6747.1,,"kept; ECO setup margin 15 ps; lane clock pins 310.1 to 312.5 ps; hold buffers 4.84%; sign-off setup -8.5 ps"
top_v17,top,final,1.8,,6.0,0,0,6728.8,,"pipe stages held between head and lane before placement; lane clock pins 313.7 to 339.5 ps, spread 25.8 ps; not kept"
top_v18,top,final,6.0,,-0.6,0,0,6633.7,,"pipe stages moved after placement; lane clock pins spread 24.5 ps; not kept"
signoff_lane_v13,lane,signoff,3.9,0.0,8.2,0,0,9471.6,67.4,"SIGNOFF PASS, 28 checks; IR 0.73%; 164.2 mW; recorded"
signoff_top_v16c,top,signoff,-8.5,-163.2,4.1,0,0,6704.7,,"SIGNOFF OPEN, 27 checks pass; setup on the table-write pipe of lane 5; IR 4.95% and 5.19% with each lane at one node (tool); 997.9 mW; recorded"
top_v19,top,final,9.6,,6.3,0,0,6746.9,,"ECO taps back within 8 ps of their target, SDC read after the SPEF, 19 stream port buffers to SLVT; sign-off setup +3.5 ps; flat south margin 19.1 ps at lane 4; not kept"
signoff_top_v19_se,top,signoff,3.5,,6.1,,,,,"slack and electrical only; pass but for the stale pending row"
lane_v14,lane,final,2.00,0.0,2.12,0,0,9795.7,68.0,"SDC read after the parasitics in every stage, north inputs 460 ps; fewer hold buffers in the stream inputs; not kept"
top_v20,top,final,-25.4,,-5.3,0,0,6615.3,,"on lane_v14; lane clock pins 25.7 ps apart; m_axis_tready into the merge centre; not kept"
top_v21,top,final,7.3,,6.3,0,0,6746.8,,"kept; on lane_v13 and the route of top_v16c; ECO taps back within 8 ps of their target, SDC read after the SPEF; lane clock pins 310.0 to 312.5 ps; hold buffers 4.84%"
signoff_top_v21_se,top,signoff,0.2,,6.1,,,,,"slack and electrical only; stream input of lane 4"
signoff_lane_v13b,lane,signoff,3.9,0.0,8.2,0,0,9471.6,67.4,"SIGNOFF PASS, 28 checks; the same layout run again before the top's; figures unchanged; recorded"
signoff_top_v21,top,signoff,0.2,0.0,6.1,0,0,6704.4,,"SIGNOFF OPEN on the IR check only (tool), 28 checks pass; IR 4.95% and 5.19% with each lane at one node; 997.9 mW; recorded"
clean_signoff_lane,lane,signoff,3.9,0.0,8.2,0,0,9471.6,67.4,"make signoff on a clean checkout of 3ead456: SIGNOFF PASS, 28 checks; record 17 of 17; final DEF as in-tree"
clean_signoff_top,top,signoff,0.2,0.0,6.1,0,0,6704.4,,"make signoff on a clean checkout of 3ead456: SIGNOFF OPEN on ir only (tool); record 17 of 17; final DEF as in-tree; own checks pass or open under their rows"
release_lane,lane,signoff,3.9,0.0,8.2,0,0,9471.6,67.4,"--release on the clean build of 3ead456: SIGNOFF PASS"
release_top,top,signoff,0.2,0.0,6.1,0,0,6704.4,,"--release on the clean build of 3ead456: SIGNOFF FAIL on ir alone, the open tool row; 28 checks pass"
top_v22,top,final,8.5,0.0,5.8,0,0,6799.8,,"gradient words registered at every hop; ECO pads hold into the hop registers against the lane budgets (2,019 buffers, bound reached, HB4xp67 overshoot); flat: north outputs setup 13.9 ps and hold 19.6 ps margin, scan_out 7.4 ps, south inputs 18.7 ps, north inputs met; hold buffers 5.43%; not kept"
lane_v15,lane,final,2.66,0.0,2.47,0,0,9704.8,67.7,"north outputs 420 / -50 ps and south inputs -25 ps, constraints read after the parasitics in every stage; hold buffers 5.12%; not kept"
top_v23,top,final,-28.4,-910.3,-5.7,0,0,6818.2,,"on lane_v15: lane clock pins 290.6 to 356.4 ps after routing, 35.0 ps apart after the ECO; not kept"
top_v24,top,eco,,,,,59,,,"hold padding with the setup budget as a window, bound 6%: 2,208 buffers, 59 router markers, final extraction stopped (RCX-0577); not kept"
top_v24_hb12,top,eco,,,,,42,,,"HB1xp67 and HB2xp67 alone, four router calls, with and without the window: 2,422 buffers at the bound, 46 and 42 markers; not kept"
top_v26,top,eco,14.8,,,,0,,,"no hold padding into registers; scan_out ports tightened: 201 buffers strung elsewhere, scan_out unmended; not kept"
top_v26b,top,final,9.4,0.0,5.7,0,0,6675.5,,"closing build: setup shortfalls at lane pins repaired against the budgets, leaf chosen for FF balance too; hold buffers 3.66%; flat north inputs 34.7 ps, north outputs setup 32.7 ps, hold -26.0 ps, scan_out 3.3 ps, south inputs 19.1 ps margin"
top_v26c,top,final,5.8,0.0,5.8,0,0,6675.4,,"leaf up to 6 ps after the SS target: lanes 3 and 4 unchanged at FF, lane 0 5 ps later; not kept"
flat_v26b_ss,flat,flat,3.50,0.0,23.12,,,,,"FLAT TIMING PASS SS, func; insertion 562.0 ps; partition skew 18.4 ps"
flat_v26b_ff,flat,flat,184.27,0.0,5.70,,,,,"func at FF: port margins open under their rows (north outputs hold, scan_out, south inputs); insertion 391.7 ps; partition skew 23.3 ps"
signoff_lane_v13c,lane,signoff,3.9,0.0,8.2,0,0,9471.6,67.4,"SIGNOFF PASS, 28 checks, on lane_v13 rebuilt from an empty build folder; figures unchanged; recorded"
signoff_top_v26b,top,signoff,1.8,0.0,4.7,0,0,6633.1,,"SIGNOFF OPEN on the IR check only (tool), 28 checks pass; IR 4.95% and 5.19% again with signoff 1.6d; 998.5 mW; recorded"
lane_v16,lane,final,6.36,0.0,7.04,0,0,9924.7,68.5,"north outputs -50 ps hold, south inputs -25 ps; hold buffers 4.31%; register mean latency 230.2 ps on its views; not kept"
top_v27,top,final,-9.1,-86.3,7.9,0,0,6700.0,,"on lane_v16 with the committed flow: lane clock pins 47.1 ps apart at global route, 28.4 ps after the ECO; flat SS setup -9.13 ps; flat FF north outputs 13.7 ps, scan outputs -5.8 ps, south inputs 30.1 ps; not kept"
top_v27b,top,final,3.4,0.0,4.3,0,0,6699.7,,"ECO swaps every cell of a lane's leg: 5.6 ps apart in the ECO, 15.5 ps after its routes; flat SS +3.38 ps; FF north outputs 18.6 ps, scan outputs 8.6 ps, south inputs 27.6 ps; not kept"
top_v27c,top,final,3.4,0.0,7.7,0,0,6699.7,,"and a trim by threshold flavour on the routed wires: 9.4 ps apart; flat SS +3.35 ps, FF hold +8.29 ps; north outputs 15.6 ps, scan outputs 9.4 ps, south inputs 29.9 ps; not kept"
lane_v17,lane,final,2.05,0.0,8.72,0,0,9660.1,67.4,"north outputs -60 ps, scan outputs -55 ps, south inputs -25 ps; hold buffers 4.44%; not kept"
top_v28,top,final,-65.1,-2468.5,-1.4,0,0,6718.5,,"on lane_v17 with the ECO of top_v27c: flat FF north outputs 33.1 ps, south inputs 25.0 ps, scan outputs 17.8 ps; func-mode scan_out ports -60.9 ps at SS (lane clock-to-output 526.6 ps against the top's 350 ps); not kept"
top_v29,top,final,-11.9,-175.3,-1.1,0,0,6994.1,,"as top_v28 with the core scan_out ports untimed for setup in func mode: placed afresh, hold buffers 5.09%, lane pins 16.8 ps apart; flat SS setup -11.92 ps (merge centre); FF north outputs 26.3 ps, south inputs 24.6 ps, scan outputs 16.2 ps, halo outputs 14.4 ps; not kept"
clean_signoff_lane_9f922a8,lane,signoff,3.9,0.0,8.2,0,0,9471.6,67.4,"make signoff on a clean checkout of 9f922a8: SIGNOFF PASS, 28 checks; record 17 of 17; final DEF as in-tree"
clean_signoff_top_9f922a8,top,signoff,1.8,0.0,4.7,0,0,6633.1,,"make signoff on a clean checkout of 9f922a8: SIGNOFF OPEN on ir only (tool); record 17 of 17; final DEF as in-tree; own checks pass or open under their rows"
top_v30,top,final,9.4,0.0,5.7,0,0,6675.5,,"top_v26b's flow with the ECO's wiring repair: scan_enable_leaf_340_out routed again, 17 of 43232 nets with other wires; every FINAL figure unchanged; CI's routed gate passes"
signoff_top_v30,top,signoff,1.8,0.0,4.7,0,0,6633.1,,"SIGNOFF OPEN on the IR check only (tool), 28 checks pass; IR 4.95% and 5.19% as before; 998.5 mW; recorded on lane_v13"
lane_v18,lane,final,3.58,0.0,7.78,0,0,9673.2,67.5,"north outputs -60 ps, south inputs -25 ps, scan outputs kept at -35 ps; hold buffers 4.52%; register mean latency 230.8 ps on its views; not kept"
top_v31,top,final,-4.6,-4.8,4.1,0,0,6709.8,,"on lane_v18 with the ECO of top_v27c and the wiring repair: lane pins 6.7 ps apart; flat SS setup -4.56 ps (sum hop to drift centre); FF north outputs 32.0 ps, south inputs 30.7 ps, scan outputs 1.8 ps at lanes 0 to 2 (reconvergence pessimism against a lane 5 reference); not kept"
clean_signoff_lane_1fd3fba,lane,signoff,3.9,0.0,8.2,0,0,9471.6,67.4,"make signoff on a clean checkout of 1fd3fba: SIGNOFF PASS, 28 checks; record 17 of 17; final DEF as in-tree"
clean_signoff_top_1fd3fba,top,signoff,1.8,0.0,4.7,0,0,6633.1,,"make signoff on a clean checkout of 1fd3fba: SIGNOFF OPEN on ir only (tool); record 17 of 17; final DEF as in-tree (top_v30); own checks pass or open under their rows"
lane_v19,lane,final,3.58,0.0,7.78,0,0,9673.2,67.5,"lane_v18 rebuilt from the committed flow on the widened budgets; sign-off FAIL on ir (VSS 1.0056% at a clock leaf buffer where the rails end 4.9 um past their last via beside lookup bank 0) and electrical (east_in_data[70] meets an AO22 without a buffer)"
top_v32,top,final,-6.9,-10.1,4.0,0,0,6710.6,,"on lane_v19 beside the flow at four threads: delay cells between 12 short scan outputs and their port buffers; the scan_out ports then missed their func-mode budget by 2.0 ps and the drift loop centre by 6.9 ps; not kept"
top_v33,top,final,-4.6,-4.8,4.1,0,0,6709.8,,"on lane_v19 beside the flow: useful skew, first form, looked at the 50 worst paths only (all tightened lane inputs) and added nothing; as top_v31"
lane_v20,lane,final,1.97,0.0,7.68,0,0,9706.7,67.6,"strap pairs beside the lookup banks' pinless sides, port buffers mended after each repair, ECO routes nets rewired without a cell; sign-off PASS (+12.4 ps, +7.2 ps); a macro clocked 42 ps ahead of its branch, flat skew 65.0 ps in every lane"
top_v34,top,final,-3.9,,1.9,0,0,6653.1,,"on lane_v20: useful skew on every register under 10 ps (74 buffers); a divider's capture clock 36 ps early after the ECO routes; a delayed hop register's scan input held by 1.9 ps"
top_v34b,top,final,0.2,0.0,4.9,0,0,6653.0,,"every data input's hold checked before a skew buffer, and a second skew round on the extracted ECO routes; sign-off slack +4.9 ps and +4.2 ps; flat skew 65 ps from lane_v20"
lane_v21,lane,final,2.89,0.0,5.77,0,0,9718.6,67.7,"macro clock buffers kept within 45 ps of the latest register: macros 190.3 to 224.0 ps, flat skew 37.3 ps; hold buffers 4.45%; closing lane"
top_v35,top,final,10.9,0.0,3.5,0,0,6696.4,,"on lane_v21: lane pins 3.2 ps apart, flat SS passes; sign-off electrical failed the scan enable spine (352 ps of slew over 137 um between repeaters)"
top_v36,top,final,3.8,,-3.0,0,0,6782.1,,"spine repeaters at most 80 um apart in the trunk stage: the new placement spread the lane pins 24 ps and missed hold at FF; not kept"
top_v37,top,final,11.8,0.0,3.5,0,0,6698.4,,"top_v35 with a repeater midway on each long spine net in the ECO; lane pins 3.8 ps apart; flat SS passes, FF open on the scan outputs' margin alone (6.2 ps); sign-off slack and electrical pass; closing top"
clean_signoff_lane_3119048,lane,signoff,9.4,0.0,5.6,0,0,9536.9,67.7,"make signoff SIGNOFF_FLAGS=--record on a clean checkout of 3119048: SIGNOFF PASS, 27 checks (lock out of reach there, passed in-tree); IR 0.72% and 0.84%; final DEF as in-tree (lane_v21)"
clean_signoff_top_3119048,top,signoff,9.1,0.0,4.1,0,0,6656.0,,"make signoff SIGNOFF_FLAGS=--record on a clean checkout of 3119048: SIGNOFF OPEN on ir only (tool, 4.97% and 5.21%); 1002.9 mW; final DEF as in-tree (top_v37); own checks pass, flat open at FF on the scan outputs' margin alone"
top_v38,top,final,3.8,0.0,-0.3,0,0,6810.4,,"scan outputs gated by scan_en, with a hold buffer behind each lane chain's gate, placed afresh on lane_v21: lane pins 1.7 ps apart, flat scan output margins 32.9 ps or more; flat SS open on lane 4's north inputs (19.7 ps); routed gate: 26 gate inputs unconstrained and hold -0.3 ps at FF; sign-off slack and electrical pass"
top_v38b,top,final,3.8,0.0,6.0,0,0,6816.2,,"top_v38 with the ECO's last budget and hold rounds (4 flavour swaps, 100 hold buffers): flat passes at SS and FF in both modes, every lane port margin 31.7 ps or more; routed gate without a finding; sign-off port skew failed (42.6 ps of 35.7)"
top_v38c,top,final,3.7,0.0,8.6,0,0,6809.5,,"top_v38b's routed top with no useful skew on registers on port paths: sign-off slack, clocks and electrical pass (top_v38b failed port skew, 42.6 ps of 35.7); flat passes at SS and FF in both modes, every lane port margin 31.9 ps or more; routed gate without a finding; closing top"
clean_signoff_lane_6db346f,lane,signoff,9.4,0.0,5.6,0,0,9536.9,67.7,"make signoff SIGNOFF_FLAGS=--record on a clean checkout of 6db346f: SIGNOFF PASS, 27 checks; IR 0.72% and 0.84%; final DEF as in-tree (lane_v21)"
clean_signoff_top_6db346f,top,signoff,7.2,0.0,8.4,0,0,6767.1,,"make signoff SIGNOFF_FLAGS=--record on a clean checkout of 6db346f: SIGNOFF OPEN on ir only (tool, 4.97% and 5.21%); 1003.2 mW; final DEF as in-tree (top_v38c); own checks pass, flat passes at SS and FF in both modes"
ci_4ec0a2a,both,ci,,,,,0,,,".ci/run on a clean clone of 4ec0a2a with an empty home folder: passed in 1984 s, both routed gates 30 results without a finding, both levels proved equal; top final DEF as the closing build's"
lane_v22,lane,final,1.96,0.0,8.80,0,0,9597.3,67.2,"test delay withholds a read that meets its pending write, same flow as lane_v21: register mean 235.7 to 238.0 ps flat (lane_v21 210.2 to 211.5), the tree 25 ps slower than lane_v21's; sign-off failed slew in both modes on a scan enable repair inverter (0.344 ns of 0.32), held by case analysis in the ECO's repair"
lane_v22b,lane,final,1.96,0.0,8.80,0,0,9597.3,67.2,"lane_v22 with the scan enable freed from case analysis for the ECO's slew repair: sign-off electrical 13 of 13, slack 36 of 36"
top_v39,top,final,14.9,0.0,-6.5,0,0,6771.7,,"earlier RTL on lane_v22, taps balanced to a lane budget of 211 ps: the top sat 25 ps ahead of the lanes; flat SS failed on m_axis_tready (-6.7 ps), every lane's latency (235.7 to 238.0 ps) and a north output margin"
top_v39b,top,final,7.5,0.0,7.9,0,0,6780.4,,"top_v39 from the trunk with the taps at the fixed lane budget of 236 ps: flat passes at SS and FF, lane port margins 20.7 ps or more, partition skew 18.8 ps; views of the top written and read back"
top_v40,top,groute,-108.5,,28.0,3293,,7169.1,,"registers on hclk and loop settings taken at lane 0's swath start: the settings register and the dividers drawn to the west end (x 131 to 337 um), spine slices 2 and 3 500 um apart; stopped"
top_v41,top,groute,-93.5,,29.1,2289,,,,"swath start taken from lane NUM_LANES/2: the dividers stayed west; the spine hop and the settings to the dividers 91 to 94 ps short; stopped"
top_v42,top,place,-330.0,,,,,,,"drift loop fenced within 100 um of the middle: the merge centre pushed off its hops (-330 ps at placement); stopped"
top_v43,top,trunk,-197.4,,26.9,,,,,"drift loop fenced west of the middle and spine slices held at their lanes: four regions crashed the placer (LPN-0009), three rows of anchors in their place left the top registers 424 to 702 ps; stopped"
top_v44,top,groute,-97.7,,28.1,8512,,,,"spine slices and the settings register held at their lanes and the middle: overflow 8512 at global route; stopped"
top_v45,top,trunk,-21.2,,31.0,,,,,"top_v44 with the merge event registers held at the middle: lane 3's tuser input 21 ps short, the tap of the drift loop's swath start on its kept port net; stopped"
top_v46,top,groute,-199.0,,27.3,9992,,,,"top_v45 with the measured shift register held too and a branch buffer for the tap: dividers still west, spine and hops short at global route; stopped"
top_v47,top,groute,,,,,,,,"top_v45 anchors with the branch buffer: global routing failed with congestion at the lane edge above lane 3 (130%)"
top_v48,top,place,-211.8,,,,,,,"fence on the dividers with the anchors of top_v46: -211.8 ps at placement; stopped"
top_vA,top,groute,-103.0,,33.1,7732,,,,"spine slices held at their lanes in the rows of the lane port registers, with the branch buffer: overflow 7732 at global route; stopped"
top_vB,top,final,-0.3,0.0,5.7,0,0,7204.6,,"committed anchors with the branch buffer: +2.5 ps after the trunk, -88.3 ps at global route, -0.3 ps and +5.7 ps at the final stage; sign-off slack -3.9 ps on 2 endpoints (spine slice 2 to 3), electrical passes; flat SS -3.34 ps (m_axis_tready) and insertion 650.4 ps at the loop settings register; FF passes"
top_vC,top,groute,,,,,,,,"spine slices held in a band of rows halfway up the strip: +3.1 ps after the trunk, then global routing failed with congestion at the lane edge (472.0, 150.5) um"
top_vB3,top,final,6.3,0.0,5.7,0,0,7204.6,,"top_vB's routed top through an ECO that ends with a setup round and an insertion round, both by flavour swaps: flat passes at SS and FF (latest sink 632.2 ps, lane register mean 235.6 to 237.7 ps, port margins 27.4 ps or more); sign-off slack -4.0 ps on one spine endpoint (slice 2 to 3), electrical passes"
top_vB4,top,final,7.0,0.0,5.7,0,0,7206.0,,"top_vB3 with the ECO's last useful skew round at 15 ps: 20 delay buffers on register clocks, the spine slice 3 registers among them; flat passes at SS and FF; closing top"
clean_signoff_lane_ea411bd,lane,signoff,7.6,0.0,8.2,0,0,9415.6,67.2,"make signoff-lane SIGNOFF_FLAGS=--record on a clean clone of ea411bd: SIGNOFF PASS, 27 checks; IR 0.72% and 0.83%; mutants 28 of 30 and 20 of 20; final DEF as in-tree (lane_v22b)"
clean_signoff_top_202700e,top,signoff,4.3,0.0,5.6,0,0,7163.6,,"the top built by make on the same clone at 202700e and signed off with --record: SIGNOFF OPEN on ir only (tool, 4.97% and 5.21%); port skew 5.4 of 35.7 ps and 66.9 of 100 ps; 1002.7 mW; final DEF as in-tree (top_vB4); make checks pass at d406359"
lane_v23a,lane,final,5.97,0.0,8.91,0,0,9759.6,67.8,"ring withholds a read that meets a restart's write, writer acknowledges one cycle after the take (0b710dd), same flow as lane_v22b: register mean 217.2 ps in the lane's own report (lane_v22b 239.7), under the fixed budget of 236 ps within 8 ps; not used"
lane_v23b,lane,groute,-2.88,-4.71,10.01,0,,,,"test delay empties its queue at line 1 (9eb745a): one root buffer left the tree step's estimate at 233.6 ps (aim 250); stopped after global route"
lane_v23,lane,final,5.01,0.0,8.80,0,0,9617.4,67.3,"chain of root buffers sized to the lane budget (c225c03): estimate 249.5 ps, own report 236.6 ps; the ECO's last setup round took three hold-padded outputs from -2.00 to +5.01 ps with 58 flavour swaps (1682d03); closing lane"
top_vD0,top,final,-26.1,,4.8,0,0,,,"first top on the repaired RTL (b77efe6): global route -93.9 ps, ECO repair -34.8 ps; the loop settings' gate stood 450 um from its registers, which reached 840 ps of insertion; not used"
top_p2,top,eco,-103.8,,,,,,,"spine slices and other pipe stages held halfway between their drivers and farthest loads: global route -150.6 ps, overflow 5,726 before rerouting; stopped"
top_p3,top,final,-44.7,,6.9,0,,,,"top_p2's placement with the gates moved to their registers: global route -60.1 ps, overflow 5,187 before rerouting; not kept"
top_vD,top,final,5.4,0.0,6.2,0,0,7068.4,,"top_vD0's placement with a gate whose own lane holds none of its registers moved to them (e57f6ca): global route -70.3 ps, ECO repair -6.5 ps, latest top register 613.6 ps, hold buffers 4.20%; rebuilt by make with the same final DEF; closing top"
clean_signoff_lane_1682d03,lane,signoff,9.7,0.0,8.9,0,0,9435.8,67.3,"make signoff-lane SIGNOFF_FLAGS=--record on a clean clone (lane inputs of 1682d03): SIGNOFF PASS, 27 checks; IR 0.72% and 0.95%; mutants 27 of 30 and 20 of 20; 164.6 mW (lane_v23)"
clean_signoff_top_e57f6ca,top,signoff,7.4,0.0,5.7,0,0,7026.0,,"the top built by make on the same clone at e57f6ca, signed off with --record: SIGNOFF OPEN on ir only (tool, 5.05% and 5.22%); port skew 6.5 of 35.7 ps and 61.3 of 100 ps; mutants 28 of 30 and 18 of 20; 1001.6 mW; make checks and make handoff pass (top_vD)"
