set lane_dir $::env(LANE_DIR)
read_db $lane_dir/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps over everything, M6 straps as the lane's
# supply pins. M6 is the top layer of the lane, so the top lands its M8 and M9
# mesh on these straps with stacked vias.
define_pdn_grid -name lane -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# EDGE STRAPS
# A rail that ends at a macro's halo is fed from the last strap before it, up
# to 5.4 um back, and a clock leaf buffer at such an end dropped VSS by 1.01%
# on lane_v19. The side of each macro without pins gets a strap pair just
# outside its halo, unless a pair of the mesh lies within 3 um of it, as it
# does beside the line stores (2.4 um). The pin sides are left to the pin
# channels' routes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_width [expr {0.12 + 0.072 + 0.12}]
set edge_straps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {
      set edge [expr {[$box xMax] / double($dbu) + 0.54}]
      set x [expr {$edge + 0.054}]
    }
    MY {
      set edge [expr {[$box xMin] / double($dbu) - 0.54}]
      set x [expr {$edge - 0.054 - $pair_width}]
    }
    default { error "[$inst getName]: no pin side known for orientation [$inst getOrient]" }
  }
  # Nearest pair of the mesh on the rows' side of the halo edge
  set gap inf
  for {set mesh [expr {$core_left + 0.3}]} {$mesh < [expr {[[$block getCoreArea] xMax] / double($dbu)}]} {set mesh [expr {$mesh + 5.4}]} {
    if {[$inst getOrient] eq "R0" && $mesh >= $edge} { set gap [expr {min($gap, $mesh - $edge)}] }
    if {[$inst getOrient] eq "MY" && $mesh + $pair_width <= $edge} { set gap [expr {min($gap, $edge - $mesh - $pair_width)}] }
  }
  if {$gap < 3.0} continue
  # Kept 0.2 um from a pair of the mesh that straddles the halo edge
  for {set mesh [expr {$core_left + 0.3}]} {$mesh < [expr {[[$block getCoreArea] xMax] / double($dbu)}]} {set mesh [expr {$mesh + 5.4}]} {
    if {$x - 0.2 < $mesh + $pair_width && $x + $pair_width + 0.2 > $mesh} {
      set x [expr {[$inst getOrient] eq "R0" ? $mesh + $pair_width + 0.2 : $mesh - 0.2 - $pair_width}]
    }
  }
  if {[dict exists $edge_straps $x]} continue
  dict set edge_straps $x [$inst getName]
  add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {$x - $core_left}] -number_of_straps 1
  puts [format "GRID edge straps at %.3f um, beside %s (%.1f um to the mesh)" $x [$inst getName] $gap]
}
puts "GRID [dict size $edge_straps] strap pairs beside the macros' sides without pins"

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# MACRO GRID
# The macros' M4 supply bars are picked up by the M5 straps that cross them.
# The halo equals the row cut, so the rows of the 4 um pin channels keep their rails.
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram_256x64} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $lane_dir/2_grid.odb
write_def $lane_dir/2_grid.def
