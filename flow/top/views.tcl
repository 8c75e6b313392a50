set top_dir $::env(TOP_DIR)
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
source $::env(LAYOUT_HOOKS)
file mkdir $top_dir/views

# LIBRARIES OF ONE CORNER
# One corner a session: with several loaded, every view would take the slow
# clock-to-output. Each lane is read through its own model of the same corner.
source flow/top/libraries.tcl
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $::env(LANE_VIEWS)/trc_lane_$suffix.lib
read_db $top_dir/6_final.odb

# PARASITICS
# The kit has one set of extraction rules, so the routed top's SPEF stands
# for every corner.
read_spef $top_dir/6_final.spef

# CONSTRAINTS
# The driving cell of the ports is left out, since the model would count it
# into every arc.
set ::clock_tree_built 1
set ::timing_model 1
read_sdc constraints/trc_top.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name trc_top_$suffix -cell_name trc_top $top_dir/views/trc_top_$suffix.lib

# ABSTRACT
# Every layer that the top uses is blocked over its outline, so the die
# reaches it at its pins and at the M8 and M9 supply straps alone.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $top_dir/views/trc_top.lef
}
