name,figure,value
trc_lane,bench_measured_cycles,6144
trc_lane,bench_pixels_per_clock,24
trc_lane,cell_area_um2,9435.75
trc_lane,core_area_um2,23485
trc_lane,die_area_um2,24152
trc_lane,excepted_endpoints,1192
trc_lane,exceptions,4
trc_lane,hold_slack_ns,0.00892
trc_lane,max_delays_ns,0.714
trc_lane,period_ns,0.714
trc_lane,power_mw,164.635
trc_lane,setup_slack_ns,0.009685
trc_lane,synth_cells,50218
trc_lane,timed_endpoints,52530
trc_lane,wire_length_um,392753
trc_top,bench_measured_cycles,6144
trc_top,bench_pixels_per_clock,24
trc_top,cell_area_um2,7026.01
trc_top,core_area_um2,168326
trc_top,die_area_um2,170318
trc_top,excepted_endpoints,1276
trc_top,exceptions,10
trc_top,hold_slack_ns,0.005721
trc_top,max_delays_ns,0.714
trc_top,period_ns,0.714
trc_top,power_mw,1001.59
trc_top,setup_slack_ns,0.007419
trc_top,synth_cells,25153
trc_top,timed_endpoints,51010
trc_top,wire_length_um,586536
