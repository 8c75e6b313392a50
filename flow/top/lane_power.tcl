set lane_dir $::env(LANE_DIR)
source $::env(LAYOUT_HOOKS)

# TYPICAL CORNER
set corner TT
source flow/top/libraries.tcl
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $lane_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/trc_lane.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_for_timing

# LANE POWER
# Cells at an input activity of 0.2 per cycle. The macros' Liberty carries
# no usable power, so each macro counts at its planned figure instead.
set_power_activity -input -activity 0.2
with_output_to_variable text { report_power }
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
  error "no total in the power report"
}
set macro_total 0.0
regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro_total
set cell_mw [expr {1000.0 * ($total - $macro_total)}]
set regfiles [llength [get_cells -hier -filter "ref_name == fakeregfile_128x64" *]]
set rams [llength [get_cells -hier -filter "ref_name == fakeram_256x64" *]]
set macro_mw [expr {1.5 * $regfiles + 2.0 * $rams}]
puts $text
puts [format "POWER lane cells %.2f mW, %d regfile and %d ram macros %.2f mW, lane %.2f mW" \
  $cell_mw $regfiles $rams $macro_mw [expr {$cell_mw + $macro_mw}]]
set listing [open $::env(LANE_POWER) w]
puts $listing [format "%.3f" [expr {$cell_mw + $macro_mw}]]
close $listing
