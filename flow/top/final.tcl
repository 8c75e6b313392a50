set top_dir $::env(TOP_DIR)
source flow/top/corners.tcl
source flow/top/clock_report.tcl
read_db $top_dir/$::env(TOP_ROUTED).odb
source $platform/setRC.tcl

# FILL
# Plain fillers of every threshold flavour: the placer needs one for each
# implant. Decaps placed after routing can break spacing to wires. The rows
# under the lanes are filled too, since their port buffers' wells reach the
# taps only through fill, so the blockages between the buffers go first.
set block [ord::get_db_block]
set lanes_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set lanes_bottom [expr {min($lanes_bottom, [[$inst getBBox] yMin])}] }
}
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $lanes_bottom} { odb::dbBlockage_destroy $blockage }
}
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# DATABASE
# Written before extraction, which drops the router's patches.
write_db $top_dir/6_final.odb
write_def $top_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $top_dir/6_final.v

# EXTRACTION
# The kit has one set of rules. The timer sees the wires only once the SPEF
# is read back, once for each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_dir/6_final.spef
read_spef -corner slow $top_dir/6_final.spef
read_spef -corner fast $top_dir/6_final.spef

# CONSTRAINTS
# Read after the SPEF, so that the port budgets count from the register
# nearest the extracted mean arrival, as sign-off takes it.
set ::clock_tree_built 1
read_sdc constraints/trc_top.sdc
set_propagated_clock [all_clocks]

# TIMING
report_slacks FINAL extracted
report_top_clock FINAL extracted
report_hold_cells FINAL
source flow/top/trunk_legs.tcl
source flow/top/port_budgets.tcl
report_shortfalls FINAL [budget_shortfalls]
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {capacitance slew fanout} > $top_dir/6_final.paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {capacitance slew fanout} > $top_dir/6_final.hold
report_checks -path_delay max -group_path_count 20 -format end > $top_dir/6_final.ends
report_check_types -max_slew -max_capacitance -max_fanout -violators > $top_dir/6_final.electrical
report_design_area
