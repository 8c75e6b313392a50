set top_dir $::env(TOP_DIR)
source flow/top/corners.tcl
read_db $top_dir/5_trunk.odb
set trunk_stage groute
source flow/top/trunk_layers.tcl
set ::clock_tree_built 1
read_sdc constraints/trc_top.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/top/clock_report.tcl

# GLOBAL ROUTE
# Signals use M2 to M7 with M1 for pin access, clocks M4 to M7, and the trunk
# nets M6 and M7 alone. M8 and M9 carry the supply mesh. Over the lanes only
# M7 is free, so everything horizontal runs in the strip and the channels.
# The strip is short of horizontal tracks, so no layer keeps a reserve.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0
global_route -congestion_report_file $top_dir/6_1_congestion.rpt -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this finds nothing.
repair_antennas

# TIMING ON THE GLOBAL ROUTES
estimate_parasitics -global_routing
report_slacks GROUTE routes
report_top_clock GROUTE routes

# LEGS AND TAPS ON THE GLOBAL ROUTES
# The trunk's legs take the routes that the strip leaves them, so the lanes
# are evened out again on these wires, and the taps delayed to match, before
# repair.
source flow/top/trunk_legs.tcl
global_route -start_incremental
pad_legs GROUTE -global_routing
delay_taps GROUTE -global_routing
report_top_clock GROUTE padded

# REPAIR
repair_design
repair_timing -setup
# The hold-buffer cells (HB*), which the general list keeps out, are freed
# for hold repair alone: one of them does the work of two small buffers. The
# margin is small, since the ECO stage mends what the routed wires change; a
# 5 ps margin cost 1.4 points of hold-buffer share.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_*}]
repair_timing -hold -hold_margin 2
set_dont_use [get_lib_cells {*/HB*_ASAP7_75t_*}]
detailed_placement
global_route -end_incremental

# REPORTS
estimate_parasitics -global_routing
report_hold_cells GROUTE
report_top_clock GROUTE repaired
report_slacks GROUTE repaired
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {capacitance slew fanout} > $top_dir/6_1_groute.paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {capacitance slew fanout} > $top_dir/6_1_groute.hold
report_design_area

write_db $top_dir/6_1_groute.odb
write_guides $top_dir/6_1_groute.guide
