set lane_dir $::env(LANE_DIR)
source flow/lane/corners.tcl
source flow/lane/clock_report.tcl
read_db $lane_dir/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/trc_lane.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set_opt_config -keep_sizing_vt 1

# GLOBAL ROUTE
# A route that overflows stops here, before any detailed routing. Over the
# macros M6 is the only horizontal layer, and its supply straps already take
# a share of its tracks, so it keeps a smaller reserve than the others.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.15
global_route -congestion_report_file $lane_dir/6_1_congestion.rpt -verbose

# TIMING ON THE GLOBAL ROUTES
estimate_parasitics -global_routing
report_clock_arrivals routes
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -skip_vt_swap
repair_timing -hold -hold_margin 10 -skip_vt_swap
source flow/lane/port_buffers.tcl
mend_port_buffers GROUTE
detailed_placement
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
report_clock_arrivals repaired
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {capacitance slew fanout} > $lane_dir/6_1_groute.paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {capacitance slew fanout} > $lane_dir/6_1_groute.hold
report_design_area

write_db $lane_dir/6_1_groute.odb
write_guides $lane_dir/6_1_groute.guide
