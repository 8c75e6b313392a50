name,figure,value
trc_lane,bench_measured_cycles,6144
trc_lane,bench_pixels_per_clock,24
trc_lane,cell_area_um2,9531.76
trc_lane,core_area_um2,23501
trc_lane,die_area_um2,24168.3
trc_lane,excepted_endpoints,1192
trc_lane,exceptions,6
trc_lane,hold_slack_ns,0.00936
trc_lane,max_delays_ns,0.714
trc_lane,period_ns,0.714
trc_lane,power_mw,164.346
trc_lane,setup_slack_ns,0.015181
trc_lane,synth_cells,50527
trc_lane,timed_endpoints,52528
trc_lane,wire_length_um,399240
trc_top,bench_measured_cycles,6144
trc_top,bench_pixels_per_clock,24
trc_top,cell_area_um2,6534.19
trc_top,core_area_um2,16168.9
trc_top,die_area_um2,170416
trc_top,excepted_endpoints,1448
trc_top,exceptions,10
trc_top,hold_slack_ns,0.003957
trc_top,max_delays_ns,0.714
trc_top,period_ns,0.714
trc_top,power_mw,1001.4
trc_top,setup_slack_ns,-0.003912
trc_top,synth_cells,23446
trc_top,timed_endpoints,48092
trc_top,wire_length_um,612393
