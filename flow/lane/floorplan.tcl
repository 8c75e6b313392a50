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
# Flops count at the size of their scan twins. The core width solves a
# quadratic, so that the lanes in a row make a die of 6:1.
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

set lane_count $::env(NUM_LANES)
set die_aspect 6.0
set channel 6.0                          ;# plain channel between lanes
set strip 12.0                           ;# top logic along the north edge
set die_margin 2.0
set margin 1.08                          ;# four rows, room for pins and the end of the straps
set linear [expr {2 * $lane_count * $margin + ($lane_count - 1) * $channel + 2 * $die_margin
  - $die_aspect * (2 * $margin + $strip + 2 * $die_margin)}]
set width [expr {(-$linear + sqrt($linear * $linear + 4 * $lane_count * $die_aspect * $core_area))
  / (2 * $lane_count)}]

set site_width 0.054
set row_height 0.27
set core_width [expr {$site_width * round($width / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set chip_width [expr {$lane_count * $die_width + ($lane_count - 1) * $channel + 2 * $die_margin}]
set chip_height [expr {$die_height + $strip + 2 * $die_margin}]
puts [format "OUTLINE cells %.1f um2 x 1.1 + macros %.1f um2 at %.0f%%: core %.0f um2" \
  $cell_area $macro_area [expr {100 * $utilization}] $core_area]
puts [format "OUTLINE %d lanes: core %.2f x %.2f um, lane %.2f x %.2f um, die %.1f x %.1f um (%.2f:1)" \
  $lane_count $core_width $core_height $die_width $die_height $chip_width $chip_height \
  [expr {$chip_width / $chip_height}]]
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

# WRITE MASK TIES
# Synthesis ties all 768 mask pins of the line stores to one cell, which
# repair then buffers across the lane. Each store gets its own tie in the pin
# channel beside its mask pins instead, fixed there and kept from repair.
set tie_master [$db findMaster TIEHIx1_ASAP7_75t_R]
set tie_width [$tie_master getWidth]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set tie_count 0
foreach store [macros_of fakeregfile_128x64] {
  set mask_pins {}
  set pin_low {}
  set pin_high {}
  foreach iterm [$store getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} continue
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} { $iterm disconnect }
    lappend mask_pins $iterm
    set box [$iterm getBBox]
    lappend pin_low [$box yMin]
    lappend pin_high [$box yMax]
  }
  set tie [odb::dbInst_create $block $tie_master [regsub {u_macro$} [$store getName] mask_tie]]
  set net [odb::dbNet_create $block [regsub {u_macro$} [$store getName] mask_high]]
  [$tie findITerm H] connect $net
  foreach iterm $mask_pins { $iterm connect $net }

  # Pins face east on a mirrored store and west on a plain one
  set box [$store getBBox]
  set halo [expr {round(0.54 * $dbu)}]
  set middle [expr {([tcl::mathfunc::min {*}$pin_low] + [tcl::mathfunc::max {*}$pin_high]) / 2}]
  set y [expr {$row_step * (($middle - [$core yMin]) / $row_step) + [$core yMin]}]
  if {[$store getOrient] eq "MY"} {
    set x [expr {[$box xMax] + $halo}]
    set step $site_step
  } else {
    set x [expr {[$box xMin] - $halo - $tie_width}]
    set step [expr {-$site_step}]
  }
  set x [expr {$site_step * (($x - [$core xMin]) / $site_step) + [$core xMin]}]

  # Step past the endcaps
  set placed 0
  for {set tries 0} {$tries < 20 && !$placed} {incr tries} {
    set clear 1
    foreach other [$block getInsts] {
      if {$other eq $tie || ![$other isPlaced]} continue
      set other_box [$other getBBox]
      if {[$other_box xMin] < $x + $tie_width && [$other_box xMax] > $x
          && [$other_box yMin] < $y + $row_step && [$other_box yMax] > $y} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set placed 1
    } else {
      incr x $step
    }
  }
  if {!$placed} { error "no room for [$tie getName] beside its mask pins" }
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $tie setOrient [$row getOrient]
      break
    }
  }
  $tie setLocation $x $y
  $tie setPlacementStatus FIRM
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  incr tie_count
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [$tie_master getName] || [string match *mask_tie [$inst getName]]} continue
  set net [[$inst findITerm H] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
  }
}
puts "TIES $tie_count write mask ties, one for each line store"

# PINS
# Clock at the middle of the north edge, stream and scan south, halo on the
# sides facing the neighbours, everything else north toward the strip.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {s_axis_* scan_in* scan_out*}] -region bottom:*
# The halo pins keep to the band between the store rows and the lookup banks,
# where the halo wires need not cross a macro on M6.
set halo_low [expr {$r_bottom + $store_height + 1.0}]
set halo_high [expr {$bank_bottom - 1.0}]
set_io_pin_constraint -pin_names [get_ports {west_*}] -region left:$halo_low-$halo_high
set_io_pin_constraint -pin_names [get_ports {east_*}] -region right:$halo_low-$halo_high
set_io_pin_constraint -pin_names [get_ports {rst scan_en lane_* shift_* grad_* flag_* lut_* cfg_* stat_*}] -region top:*
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2

source flow/lane/facing_pins.tcl

write_db $lane_dir/1_floorplan.odb
write_def $lane_dir/1_floorplan.def
