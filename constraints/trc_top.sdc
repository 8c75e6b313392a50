# MODE
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set mode $::SIGNOFF_MODE }
if {$mode ni {func shift}} { error "unknown mode $mode" }

# CLOCKS
if {$mode eq "func"} {
  create_clock -name clk -period 714 [get_ports clk]
  create_clock -name hclk -period 2000 [get_ports hclk]
} else {
  create_clock -name clk -period 10000 [get_ports clk]
  create_clock -name hclk -period 10000 [get_ports hclk]
}
set_clock_uncertainty -setup 20 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# TEST CONTROLS
# scan_en and test_mode are static in each mode, so they are held by case analysis
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Shift mode holds both at 1, which selects the scan inputs, opens every
  # clock gate and lets the chains through the scan output gates
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# The top's timing models are written without the driving cell, which would
# be counted into every arc of the model.
if {![info exists ::timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# STREAM INPUT
set stream [get_ports {s_axis_tdata* s_axis_tvalid* s_axis_tlast* s_axis_tuser*}]
set_input_delay {*}$core -max 320 $stream
set_input_delay {*}$core -min 0 $stream

# DEFECT OUTPUT
set defects [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -max 285 $defects
set_output_delay {*}$core -min 0 $defects
set_input_delay {*}$core -max 285 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# AHB-LITE
# hresetn is released synchronously to hclk, so it is timed as an AHB input.
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay {*}$fabric -max 1000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN PORTS
# The lane chains and the top's core chain run on clk, the last bit on hclk.
# The core chains' inputs arrive at the south edge beside the stream and take
# its 320 ps, since the lane's 350 ps south budget counts the 30 ps from the
# die edge to its pins. The outputs take the lane's 350 ps. scan_en gates
# every scan output low in func mode, so they are timed in shift mode.
set fabric_bit [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $fabric_bit} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core -max 320 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 350 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 350 [get_ports "scan_in\[$fabric_bit\]"]
set_input_delay {*}$fabric -min 0 [get_ports "scan_in\[$fabric_bit\]"]
set_output_delay {*}$fabric -max 350 [get_ports "scan_out\[$fabric_bit\]"]
set_output_delay {*}$fabric -min 0 [get_ports "scan_out\[$fabric_bit\]"]

# CORE RESET
# rst_n is asynchronous outside and reaches only the data pin of its two-flop
# synchronizer, so its path is bounded to one core period and has no hold check.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
# No hold check on the asynchronous reset input; the synchronizer absorbs any arrival
set_false_path -hold -from [get_ports rst_n]

# CLK AND HCLK CROSSINGS
# The two clocks are asynchronous. Every path from a register of one to an
# endpoint of the other is a reset link's hold or echo, a handshake request
# or acknowledge, or a held data word that a two-flop synchronizer qualifies.
# Each is bounded to one core period, the shorter one, so held data settles
# before the synchronized request can act on it.
set core_registers [all_registers -clock clk]
set fabric_registers [all_registers -clock hclk]
set_max_delay 714 -ignore_clock_latency -from $core_registers -to [get_clocks hclk]
# Same bound from the fabric side, for requests and held AHB values
set_max_delay 714 -ignore_clock_latency -from $fabric_registers -to [get_clocks clk]
# No hold check across the asynchronous clocks; the synchronizers take any arrival
set_false_path -hold -from $core_registers -to [get_clocks hclk]
# No hold check from the fabric side either, for the same reason
set_false_path -hold -from $fabric_registers -to [get_clocks clk]
