set top_dir $::env(TOP_DIR)
set lane_views $::env(LANE_VIEWS)
set lane_count $::env(NUM_LANES)

# LIBRARIES AND NETLIST
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lane_views/trc_lane.lef
source flow/top/libraries.tcl
read_liberty $lane_views/trc_lane_ss.lib
read_verilog $top_dir/synth.v
link_design trc_top
read_sdc constraints/trc_top.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
proc snap_up {value grid} { expr {$grid * ceil($value / $grid - 1e-9)} }

# LANE INSTANCES
# Lanes past the first five sit in generate blocks, so only the tail of the
# name is matched.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "trc_lane"} continue
  if {![regexp {u_lane_(\d+)$} [$inst getName] -> index]} {
    error "lane instance [$inst getName] has no index"
  }
  dict set lanes $index $inst
}
if {[dict size $lanes] != $lane_count} {
  error "netlist has [dict size $lanes] lanes, NUM_LANES is $lane_count"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# OUTLINE
# Lanes stand on the M5 track grid (0.048 um) so their south and north pins
# line up with the top's tracks. A half channel at each end keeps every lane
# in the middle of its own pitch, and the rows of the strip end 1.08 um inside
# the die for the north pins.
set track 0.048
set site_width 0.054
set row_height 0.27
set channel 6.0
set edge [snap_up [expr {$channel / 2}] $track]
set lane_pitch [snap_up [expr {$lane_width + $channel}] $track]
set south_margin 2.16                    ;# eight rows' height, port buffers for the stream and lane scan
set south_rows_bottom 0.54               ;# two rows' height for the south pins
set halo 0.54                            ;# two rows between the lanes' north edge and the strip
# The strip carries about 700 signal nets across its middle once placed, and
# a 12 um strip overflowed global routing there (12,000 gcell edges short at
# 12 um, 208 at 14 um, none at 16 um). The strip is 16 um high for that.
set strip_height [snap_up 16.0 $row_height]
set north_margin 1.08
set lane_bottom $south_margin
set strip_bottom [expr {$lane_bottom + [snap_up [expr {$lane_height + $halo}] $row_height]}]
set strip_top [expr {$strip_bottom + $strip_height}]
set die_width [snap_up [expr {2 * $edge + ($lane_count - 1) * $lane_pitch + $lane_width}] $track]
set die_height [expr {$strip_top + $north_margin}]
set core_left 1.08
set core_right [expr {$core_left + $site_width * floor(($die_width - 2 * $core_left) / $site_width)}]
puts [format "FLOORPLAN lanes %d of %.3f x %.3f um, pitch %.3f um, channel %.3f um" \
  $lane_count $lane_width $lane_height $lane_pitch [expr {$lane_pitch - $lane_width}]]
puts [format "FLOORPLAN die %.3f x %.3f um, aspect %.2f, strip %.3f to %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $strip_bottom $strip_top]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $south_rows_bottom $core_right $strip_top]
source $platform/openRoad/make_tracks.tcl

# LAYERS
# M1 holds only the cells' own pins and rails on this kit, so signals start on
# M2. M8 and M9 are kept for the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# LANES
set lane_x {}
for {set index 0} {$index < $lane_count} {incr index} {
  set x [expr {$edge + $index * $lane_pitch}]
  lappend lane_x $x
  place_macro -macro_name [[dict get $lanes $index] getName] -location [list $x $lane_bottom] -orientation R0 -exact
  [dict get $lanes $index] setPlacementStatus FIRM
  puts [format "FLOORPLAN lane %d %s at %.3f %.3f" $index [[dict get $lanes $index] getName] $x $lane_bottom]
}

# ROWS AND TAPS
# The row cut reaches half a channel to either side, so rows survive in the
# strip alone.
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x [expr {$channel / 2}] -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$channel / 2}] -halo_width_y $halo

# BLOCKAGES
# Standard cells go into the strip only, but for the port buffers, which are
# placed by script below. The channels carry the halo wires and the grid, and
# repair must not drop buffers beside the lanes. The south margin's blockage
# gives way to blockages between the port buffers once they are placed.
create_blockage -region [list 0 0 $die_width $lane_bottom]
foreach x $lane_x {
  create_blockage -region [list $x $lane_bottom [expr {$x + $lane_width}] $strip_bottom]
}
set channel_left 0
foreach x $lane_x {
  create_blockage -region [list $channel_left $lane_bottom $x $strip_bottom]
  set channel_left [expr {$x + $lane_width}]
}
create_blockage -region [list $channel_left $lane_bottom $die_width $strip_bottom]

# STREAM AND LANE SCAN PINS
# Each port that runs straight to a lane's south pin is placed on the die's
# south edge right under that pin, on the same layer.
set south_pins 0
foreach index [dict keys $lanes] {
  set inst [dict get $lanes $index]
  set x_origin [lindex $lane_x $index]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(s_axis_|scan_in|scan_out)} $pin_name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      error "lane $index pin $pin_name does not run straight to a top port"
    }
    set bterm [lindex [$net getBTerms] 0]
    set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
    set x [expr {$x_origin + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x 0] -force_to_die_boundary
    incr south_pins
  }
}
puts "FLOORPLAN south pins under their lanes: $south_pins"

# NORTH AND WEST PINS
# The clock enters at the middle of the north edge, with the defect stream
# and the core reset beside it. The AHB port faces the west end of the strip.
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
set top_bits [list "scan_in\[[expr {4 * $lane_count}]\]" "scan_in\[[expr {4 * $lane_count + 1}]\]" \
  "scan_out\[[expr {4 * $lane_count}]\]" "scan_out\[[expr {4 * $lane_count + 1}]\]"]
set_io_pin_constraint -pin_names [get_ports {m_axis_* rst_n}] \
  -region top:[expr {$middle - 40}]-[expr {$middle + 40}]
# scan_en enters at the root of its spine, which runs both ways along the
# strip from just west of the defect stream's pins.
set spine_root [expr {$middle - 48.0}]
place_pin -pin_name scan_en -layer M5 -location [list $spine_root $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports [concat test_mode $top_bits]] -region top:*
set_io_pin_constraint -pin_names [get_ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready hrdata* hreadyout hresp irq}] \
  -region left:[expr {$strip_bottom - 12}]-[expr {$die_height - 1}]
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2

# PORT BUFFERS
# Every port that switches gets a buffer beside its pin: the stream and lane
# scan ports in the rows under the lanes, the others in the strip's nearest
# rows. scan_en is held by case analysis, which buffer_ports skips, and its
# buffer drives the spine. test_mode is read by nothing and gets none.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net scan_en -buffer_name port_buffer_scan_en -net_name scan_en_buffered
# insert_buffer numbers the names that it is given, and later stages find the
# buffer by its name.
set scan_port_buffer [[lindex [[$block findNet scan_en] getITerms] 0] getInst]
$scan_port_buffer rename port_buffer_scan_en
[[$scan_port_buffer findITerm Y] getNet] rename scan_en_buffered

# LANE SCAN OUTPUT GATES
# Each lane's four scan outputs are gated by scan_en beside their port
# buffers. One repeater in the strip above them takes scan_en down to the
# gates, and the scan enable tree takes that repeater as a load. Each output
# also passes a hold buffer. Without it the lanes' scan outputs came within
# 6.2 ps of their hold budget in flat timing at FF (top_v37), and against
# the 10 ns shift period its delay at SS costs nothing.
source flow/top/scan_gates.tcl
set scan_enable [$block findNet scan_en_buffered]
set scan_gates 0
foreach index [dict keys $lanes] {
  set lane [dict get $lanes $index]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] scan_out_enable_$index]
  [$repeater findITerm A] connect $scan_enable
  set enable_net [odb::dbNet_create $block scan_out_enable_lane_$index]
  [$repeater findITerm Y] connect $enable_net
  foreach iterm [$lane getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]]} continue
    set bterm ""
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "A"} {
        set bterm [lindex [[[[$load getInst] findITerm Y] getNet] getBTerms] 0]
      }
    }
    if {$bterm eq ""} { error "lane $index [[$iterm getMTerm] getName] reaches no port buffer" }
    gate_scan_output $bterm $enable_net HB1xp67_ASAP7_75t_R
    incr scan_gates
  }
}
puts "FLOORPLAN scan output gates: $scan_gates under [dict size $lanes] lanes"
source flow/top/port_buffers.tcl

write_db $top_dir/1_floorplan.odb
write_def $top_dir/1_floorplan.def
