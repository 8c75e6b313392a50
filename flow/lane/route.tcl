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

# REPAIR ROUNDS
# Where the router stops with violations left, the wires of the nets that it
# names are taken out and routed again, twice at most. Most markers sit at
# the macro pin edges and clear once their nets start afresh.
set block [ord::get_db_block]
for {set round 1} {$round <= 2} {incr round} {
  set report [open $lane_dir/6_route_drc.rpt]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} [read $report]]]
  close $report
  set nets {}
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
  }
  if {![llength $nets]} break
  puts "ROUTE round $round: [llength $nets] nets routed again"
  foreach net $nets { odb::dbWire_destroy [$net getWire] }
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $lane_dir/6_route_drc.rpt -verbose 1
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check must come out
# empty and no diode is inserted.
check_antennas -report_file $lane_dir/6_route_antenna.rpt

write_db $lane_dir/6_route.odb
write_def $lane_dir/6_route.def
