set top_dir $::env(TOP_DIR)
source flow/top/corners.tcl
read_db $top_dir/6_1_groute.odb
read_guides $top_dir/6_1_groute.guide
set trunk_stage route
source flow/top/trunk_layers.tcl
set ::clock_tree_built 1
read_sdc constraints/trc_top.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# DETAILED ROUTE
# The markers are written every five iterations, and the route ends early,
# keeping its wires, once the stop file exists.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $top_dir/6_route_drc.rpt -drc_report_iter_step 5 \
  -droute_stop_file $top_dir/6_route.stop -verbose 1

# ANTENNAS
# The check must come out empty on this kit, which has no antenna rules.
check_antennas -report_file $top_dir/6_route_antenna.rpt

write_db $top_dir/6_route.odb
write_def $top_dir/6_route.def
