set lane_dir $::env(LANE_DIR)
source flow/lane/corners.tcl
source flow/lane/clock_report.tcl
read_db $lane_dir/6_1_groute.odb
read_guides $lane_dir/6_1_groute.guide
set ::clock_tree_built 1
read_sdc constraints/trc_lane.sdc
source $platform/setRC.tcl

# DETAILED ROUTE
# Signals on M2 to M6 with M1 for pin access only, clocks on M4 to M6. M7
# and above belong to the top.
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $lane_dir/6_route_drc.rpt -verbose 1

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check must come out
# empty and no diode is inserted.
check_antennas -report_file $lane_dir/6_route_antenna.rpt

write_db $lane_dir/6_route.odb
write_def $lane_dir/6_route.def
