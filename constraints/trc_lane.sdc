# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "unknown mode $mode" }

# CLOCK
if {$mode eq "func"} {
  create_clock -name clk -period 714 [get_ports clk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
}
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
# scan_en and test_mode are static in each mode, so they are held by case analysis
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode holds both at 1, which selects the scan inputs and opens every clock gate
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical-only Liberty view, so they carry 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# DRIVERS AND LOADS
# The lane's timing models are written without the driving cell, which would
# be counted into every arc of the model.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every data port is a register at the lane boundary on both sides, so each port
# path is shared between two partitions and the wire between them. Out of
# 714 - 20 = 694 ps:
#   halo  : 6 um channel with one repeater, 30 ps. Each lane keeps
#           (694 - 30) / 2 = 332 ps, so a port sees 332 + 30 = 362 ps outside.
#   north : hop or broadcast register in the 12 um strip, at most half a lane
#           pitch (65 um) along it, one repeater, 50 ps. Each side keeps
#           (694 - 50) / 2 = 322 ps, so a port sees 372 ps outside.
#   south : the top's 320 ps stream budget plus its port buffer and the few um
#           from the die edge, 30 ps, so 350 ps outside and 344 ps inside.
# The same times hold in shift mode, where they are loose against 10 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set south_inputs [get_ports {s_axis_* scan_in*}]
set_input_delay {*}$outside -max 350 $south_inputs
# The south pins meet the top's ports with no register between, and the top
# times them from the mean clock arrival of its own registers, which at FF
# comes later than the lane's. The lane keeps the hold margins that the
# routed top was found to need: 40 ps on the inputs and 35 ps on the scan
# outputs. The inputs' margin also costs their setup, since a hold buffer is
# about 2.5 times slower at SS than at FF, and the routed tops left between
# 21 and 51 ps of window for the two together.
set_input_delay {*}$outside -min -40 $south_inputs
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min -35 [get_ports scan_out*]

set halo_inputs [get_ports {west_in_* east_in_*}]
set halo_outputs [get_ports {west_out_* east_out_*}]
set_input_delay {*}$outside -max 362 $halo_inputs
set_input_delay {*}$outside -min 0 $halo_inputs
set_output_delay {*}$outside -max 362 $halo_outputs
set_output_delay {*}$outside -min 0 $halo_outputs

set north_inputs [get_ports {rst shift_* flag_ready flag_release lut_* cfg_*}]
set north_outputs [get_ports {grad_* flag_valid flag_data* stat_*}]
set_input_delay {*}$outside -max 372 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 372 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# TIED INPUTS
# lane_index and lane_edge are tied to constants by the top for each lane and
# never switch, so they take no outside delay.
set tied_inputs [get_ports {lane_index* lane_edge*}]
# Constants from the top are bounded to one period from the pin instead of a budget
set_max_delay 714 -ignore_clock_latency -from $tied_inputs
# Constants from the top have no hold check
set_false_path -hold -from $tied_inputs
