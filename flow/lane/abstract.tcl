set lane_dir $::env(LANE_DIR)
read_db $lane_dir/6_final.odb

# ABSTRACT AND NETLIST
# Every layer up to M6 is blocked over the lane, so the top routes over it on
# M7 alone and reaches the pins at the edges and the M6 supply straps.
write_abstract_lef -bloat_occupied_layers $lane_dir/views/trc_lane.lef
write_verilog -remove_cells {FILLER* TAPCELL*} $lane_dir/views/trc_lane.v
