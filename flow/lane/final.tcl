set lane_dir $::env(LANE_DIR)
source $::env(LAYOUT_HOOKS)
source flow/lane/corners.tcl
source flow/lane/clock_report.tcl
read_db $lane_dir/6_eco.odb
set ::clock_tree_built 1
read_sdc constraints/trc_lane.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILL
# Plain fillers of every threshold flavour, since a gap takes the implant of
# its neighbours. Decaps placed after routing can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# DATABASE
# Written before extraction, which drops the router's patches.
write_db $lane_dir/6_final.odb
write_def $lane_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $lane_dir/6_final.v

# EXTRACTION
# The timer takes the extraction only through a SPEF, read for each corner.
# A short left by the router would stop the extraction, which the router's own
# report already counts, so the figures are still taken.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_tolerant
write_spef $lane_dir/6_final.spef
read_spef -corner slow $lane_dir/6_final.spef
read_spef -corner fast $lane_dir/6_final.spef

# TIMING
foreach scene {slow fast} {
  foreach side {max min} {
    with_output_to_variable text {report_checks -path_delay $side -scene $scene -group_path_count 1 -format end}
    set slacks [regexp -all -inline {\-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text]
    if {![llength $slacks]} { error "no $side path at $scene" }
    puts [format "FINAL %s %s worst slack %.2f ps" $scene [expr {$side eq "max" ? "setup" : "hold"}] \
      [tcl::mathfunc::min {*}$slacks]]
  }
}
report_tns
report_clock_arrivals final
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {capacitance slew fanout} > $lane_dir/6_final.paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {capacitance slew fanout} > $lane_dir/6_final.hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $lane_dir/6_final.electrical

# AREA AND HOLD BUFFERS
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "FINAL cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "FINAL hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_count $hold_area \
  [expr {100 * $hold_area / $cell_area}]]
