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
