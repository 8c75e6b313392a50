set lane_dir $::env(LANE_DIR)

# LIBRARIES AND NETLIST
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
source flow/lane/libraries.tcl
read_verilog $lane_dir/synth.v
link_design trc_lane
read_sdc constraints/trc_lane.sdc

# OUTLINE
# The core holds the synthesized cells, with each flop at the size of its scan
# twin and 10% more for the clock tree, repair and hold buffers, plus the
# macros, at 66% utilization. The planned 124 x 153 um shape is kept, so the
# die stays near 6:1 with eight lanes in a row.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization 0.66
set core_area [expr {(1.1 * $cell_area + $macro_area) / $utilization}]
set aspect [expr {153.0 / 124.0}]
set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * ceil(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
set margin 1.08                          ;# four rows, room for pins and the end of the straps
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "OUTLINE cells %.1f um2 macros %.1f um2 core %.2f x %.2f um die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# MACROS
source flow/lane/macros.tcl

# TAPS
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 0.54 -halo_width_y 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.54

# PINS
# Clock at the middle of the north edge, stream and scan south, halo on the
# sides facing the neighbours, everything else north toward the strip.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {s_axis_* scan_in* scan_out*}] -region bottom:*
set_io_pin_constraint -pin_names [get_ports {west_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {east_*}] -region right:*
set_io_pin_constraint -pin_names [get_ports {rst scan_en test_mode lane_* shift_* grad_* flag_* lut_* cfg_* stat_*}] -region top:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

write_db $lane_dir/1_floorplan.odb
write_def $lane_dir/1_floorplan.def
