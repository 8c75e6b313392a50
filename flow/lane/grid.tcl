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
