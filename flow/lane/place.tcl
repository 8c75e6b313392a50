set lane_dir $::env(LANE_DIR)
source flow/lane/libraries.tcl
read_db $lane_dir/3_scan.odb
read_sdc constraints/trc_lane.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
# Synthesis has already spent the SLVT share (at most 28% of cells), so repair
# keeps each cell's threshold flavour.
set_opt_config -keep_sizing_vt 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DENSITY
# The target density is the share of the free core that the cells take, with
# 15 points of room for repair and the clock tree.
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.8, $cell_area / $free_area + 0.15)}]
puts [format "PLACE density %.2f" $density]

# FIRST PLACEMENT AND SCAN CHAINS
global_placement -density $density -random_seed 1
source flow/lane/scan_stitch.tcl
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
source flow/lane/facing_pins.tcl

# TIMING-DRIVEN PLACEMENT
# Every switching port gets a buffer of its own, as the top's wires and the
# timing models expect a cell at each pin.
global_placement -timing_driven -density $density -random_seed 1
estimate_parasitics -placement
buffer_ports -inputs -outputs
# Every port keeps a buffer of its own, which timing repair would otherwise
# take out where it sees no gain in it.
set_dont_touch [get_cells -quiet -regexp {(input|output)[0-9]+}]
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
source flow/lane/port_buffers.tcl
mend_port_buffers PLACE
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $lane_dir/4_place.ends
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {capacitance slew fanout} > $lane_dir/4_place.paths
report_design_area
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr flavours $flavour }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "PLACE cells %d RVT %.1f%% LVT %.1f%% SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $flavours R] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]

write_db $lane_dir/4_place.odb
write_def $lane_dir/4_place.def
write_verilog $lane_dir/4_place.v
