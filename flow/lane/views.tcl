set lane_dir $::env(LANE_DIR)
set corner $::env(VIEW_CORNER)
set suffix [string tolower $corner]
source $::env(LAYOUT_HOOKS)

# LIBRARIES OF ONE CORNER
# One corner a session: with several loaded, every view would take the slow
# clock-to-output. The macros have a typical view only.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $lane_dir/6_final.odb

# CONSTRAINTS
# The driving cell of the ports is left out, since the model would count it
# into every arc and the top adds its own drivers.
set ::clock_tree_built 1
set ::timing_model 1
read_sdc constraints/trc_lane.sdc

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF holds the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_tolerant
write_spef $lane_dir/views/trc_lane_$suffix.spef
read_spef $lane_dir/views/trc_lane_$suffix.spef

write_timing_model -library_name trc_lane_$suffix $lane_dir/views/trc_lane_$suffix.lib
