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
# scan_en is static in each mode, so it is held by case analysis
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode holds it at 1, which selects the scan inputs and opens every clock gate
  set_case_analysis 1 [get_ports scan_en]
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
# A budget is the time outside the lane against its mean register arrival,
# taken from the flat run's worst arrivals at all six instances with 20 ps
# to spare wherever the lane can carry it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Stream and scan inputs, through the top's port buffers
set south_inputs [get_ports {s_axis_* scan_in*}]
set_input_delay {*}$outside -max 390 $south_inputs
set_input_delay {*}$outside -min -25 $south_inputs
# Scan outputs hold -35 ps only: 20 ps more at FF took 90 ps at SS, which
# broke the top's func-mode scan_out budget.
set_output_delay {*}$outside -max 350 [get_ports scan_out*]
set_output_delay {*}$outside -min -35 [get_ports scan_out*]

# Halo, from and to the neighbour's port register across the channel
set halo_inputs [get_ports {west_in_* east_in_*}]
set halo_outputs [get_ports {west_out_* east_out_*}]
set_input_delay {*}$outside -max 362 $halo_inputs
set_input_delay {*}$outside -min 0 $halo_inputs
set_output_delay {*}$outside -max 385 $halo_outputs
set_output_delay {*}$outside -min -40 $halo_outputs

# Hop and broadcast registers in the strip above the north pins
# The outputs' 372 ps keeps no 20 ps, since the top's hop registers hang on
# the strip's own clock taps. For the same reason those registers want the
# outputs held up to about 30 ps past the lane's reference at FF.
set north_inputs [get_ports {rst shift_* flag_ready flag_release lut_* cfg_*}]
set north_outputs [get_ports {grad_* flag_valid flag_data* stat_*}]
set_input_delay {*}$outside -max 420 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 372 $north_outputs
set_output_delay {*}$outside -min -60 $north_outputs

# TIED INPUTS
# lane_edge is tied to a constant by the top for each lane and never
# switches, so it takes no outside delay.
set tied_inputs [get_ports lane_edge*]
# Constants from the top are bounded to one period from the pin instead of a budget
set_max_delay 714 -ignore_clock_latency -from $tied_inputs
# Constants from the top have no hold check
set_false_path -hold -from $tied_inputs
