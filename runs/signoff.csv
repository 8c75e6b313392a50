name,figure,value
trc_lane,bench_measured_cycles,6144
trc_lane,bench_pixels_per_clock,24
trc_lane,cell_area_um2,9415.56
trc_lane,core_area_um2,23493
trc_lane,die_area_um2,24160.2
trc_lane,excepted_endpoints,1192
trc_lane,exceptions,4
trc_lane,hold_slack_ns,0.008216
trc_lane,max_delays_ns,0.714
trc_lane,period_ns,0.714
trc_lane,power_mw,164.818
trc_lane,setup_slack_ns,0.007641
trc_lane,synth_cells,50452
trc_lane,timed_endpoints,52528
trc_lane,wire_length_um,390644
trc_top,bench_measured_cycles,6144
trc_top,bench_pixels_per_clock,24
trc_top,cell_area_um2,7163.64
trc_top,core_area_um2,168381
trc_top,die_area_um2,170367
trc_top,excepted_endpoints,1276
trc_top,exceptions,10
trc_top,hold_slack_ns,0.00555
trc_top,max_delays_ns,0.714
trc_top,period_ns,0.714
trc_top,power_mw,1002.68
trc_top,setup_slack_ns,0.004346
trc_top,synth_cells,25340
trc_top,timed_endpoints,50992
trc_top,wire_length_um,595876
