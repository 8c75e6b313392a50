name,figure,value
trc_lane,bench_measured_cycles,6144
trc_lane,bench_pixels_per_clock,24
trc_lane,cell_area_um2,9536.94
trc_lane,core_area_um2,23493
trc_lane,die_area_um2,24160.2
trc_lane,excepted_endpoints,1192
trc_lane,exceptions,4
trc_lane,hold_slack_ns,0.005627
trc_lane,max_delays_ns,0.714
trc_lane,period_ns,0.714
trc_lane,power_mw,164.964
trc_lane,setup_slack_ns,0.009434
trc_lane,synth_cells,50422
trc_lane,timed_endpoints,52528
trc_lane,wire_length_um,388187
trc_top,bench_measured_cycles,6144
trc_top,bench_pixels_per_clock,24
trc_top,cell_area_um2,6767.09
trc_top,core_area_um2,168381
trc_top,die_area_um2,170367
trc_top,excepted_endpoints,1448
trc_top,exceptions,10
trc_top,hold_slack_ns,0.008388
trc_top,max_delays_ns,0.714
trc_top,period_ns,0.714
trc_top,power_mw,1003.16
trc_top,setup_slack_ns,0.007236
trc_top,synth_cells,24037
trc_top,timed_endpoints,49488
trc_top,wire_length_um,562356
