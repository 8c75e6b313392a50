set top_dir $::env(TOP_DIR)
set lane_views $::env(LANE_VIEWS)
set lane_count $::env(NUM_LANES)
source flow/top/libraries.tcl
read_liberty $lane_views/trc_lane_ss.lib
read_db $top_dir/3_scan.odb
read_sdc constraints/trc_top.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DENSITY
# The free area is the strip's rows. The rows under the lanes hold only the
# fixed port buffers. The target leaves 12 points for repair and for the
# trunk buffers.
set lanes_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set lanes_top [expr {max($lanes_top, [[$inst getBBox] yMax])}] }
}
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $lanes_top} continue
  set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ([$inst isFixed] && [[$inst getBBox] yMin] < $lanes_top)} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set density [expr {min(0.85, $cell_area / $free_area + 0.12)}]
puts [format "PLACE strip %.0f um2, cells %.0f um2, density %.2f" \
  [expr {$free_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] $density]

# FIRST PLACEMENT AND SCAN CHAINS
source flow/top/anchors.tcl
global_placement -density $density -random_seed 1
source flow/top/scan_stitch.tcl

# HALO NETS
# The halo nets join facing lane pins straight across a 6 um channel. A
# buffer on one would stand in the strip, 150 um away at most, so repair
# leaves them as they are.
set halo_nets {}
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
  if {[lsearch -exact -not [lmap iterm $iterms { [[$iterm getInst] getMaster] isBlock }] 1] >= 0} continue
  $net setDoNotTouch 1
  lappend halo_nets $net
}
puts "PLACE [llength $halo_nets] halo nets kept from repair"

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density -random_seed 1
foreach inst $anchored { $inst setPlacementStatus PLACED }
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
# Synthesis left the top with few SLVT cells, so repair may swap thresholds
# here. The share is held to the 28% bar after repair.
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $top_dir/4_place.ends
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {capacitance slew fanout} > $top_dir/4_place.paths
report_checks -path_delay min -group_path_count 10 -format end > $top_dir/4_place.hold
report_design_area
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr flavours $flavour }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "PLACE cells %d RVT %.1f%% LVT %.1f%% SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $flavours R] / $cells}] [expr {100.0 * [dict get $flavours L] / $cells}] \
  [expr {100.0 * [dict get $flavours SL] / $cells}]]
if {[dict get $flavours SL] > 0.28 * $cells} { error "SLVT cells over 28% of the top" }

write_db $top_dir/4_place.odb
write_def $top_dir/4_place.def
write_verilog $top_dir/4_place.v
