set lane_dir $::env(LANE_DIR)
source flow/lane/corners.tcl
source flow/lane/clock_report.tcl
read_db $lane_dir/4_place.odb
read_sdc constraints/trc_lane.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set_opt_config -keep_sizing_vt 1
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um. They are routed on M4 to M6,
# so the estimate takes M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# CLOCK GATES
# Each gate drives a tree of its own, and the RTL's x1 RVT gate added 40 ps to
# every gated branch, which the rest of the tree was then padded to match.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    lappend gates $inst
  }
}
puts "CTS [llength $gates] clock gates as [$gate_master getName]"

# MACRO CLOCK BUFFERS
# A clock pin of either macro loads 25 fF, as much as 40 register pins, so
# each macro gets a buffer of its own beside its pins. The tree builder then
# balances the macro pins behind these buffers against the registers, instead
# of giving the macros a tree of their own.
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set clock_net [[$block findBTerm clk] getNet]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set iterms {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} { lappend iterms $iterm }
  }
  set buffer [odb::dbInst_create $block $buffer_master [regsub {u_macro$} [$macro getName] clock_buffer]]
  set net [odb::dbNet_create $block [regsub {u_macro$} [$macro getName] macro_clock]]
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $clock_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  set box [[lindex $iterms 0] getBBox]
  set x [expr {[$macro getOrient] eq "MY" ? [$box xMax] + $dbu : [$box xMin] - $dbu - [$buffer_master getWidth]}]
  $buffer setLocation $x [$box yMin]
  $buffer setPlacementStatus PLACED
}
global_connect

# TREE
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -max_skew 30 -sink_clustering_max_diameter 50 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals tree

# MACROS AHEAD
# Each buffer that drives macro clock pins (the tree builder may have split a
# macro's pins over copies of its buffer) moves up the tree to the ancestor net
# whose driver switches closest to 25 ps before the one that it hangs on now,
# so the macro is clocked about 25 ps before the registers around it. Only
# nets of x8 drivers and up within 25 um take it, since it slows a weak
# driver's branch and a long wire slows the macro. The earlier clock covers
# most of the macros' 50 ps input hold, which would otherwise take buffers.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

set macro_drivers {}
set original {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set driver [net_driver [$iterm getNet]]
    if {[lsearch -exact $macro_drivers $driver] < 0} { lappend macro_drivers $driver }
  }
}
foreach buffer $macro_drivers {
  lassign [$buffer getLocation] buffer_x buffer_y
  set input [$buffer findITerm A]
  set driver [net_driver [$input getNet]]
  set aim [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] - 25.0}]
  set best [$input getNet]
  set best_error 25.0
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq ""} break
    if {![regexp {^BUFx(8|12f|16f|24)_} [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > 25 * $dbu} continue
    set error [expr {abs([get_property [get_pins [$driver getName]/Y] arrival_max_rise] - $aim)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  dict set original $buffer [$input getNet]
  $input disconnect
  $input connect $best
}
puts "CTS [llength $macro_drivers] buffers drive the macro clock pins"
estimate_parasitics -placement

# A macro that comes out more than 45 ps before the latest register would
# stretch the lane's skew past its 60 ps with the routes' spread on top
# (lane_v20 had one at 42 ps ahead of its branch, 65 ps of skew flat), so
# its buffer goes back to the net that it hung on.
set latest [tcl::mathfunc::max {*}[lmap pin [all_registers -clock_pins] {
  expr {[regexp {^(fake|ICG)} [get_property [$pin instance] ref_name]] ? [continue] : [late_arrival $pin]}
}]]
set restored 0
foreach buffer $macro_drivers {
  set early inf
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set early [expr {min($early, [late_arrival [sta::db_to_sta_pin $iterm]])}] }
  }
  if {$early >= $latest - 45.0} continue
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [dict get $original $buffer]
  incr restored
}
puts [format "CTS %d macro buffers back on their own branch, latest register %.1f ps" $restored $latest]
estimate_parasitics -placement
report_clock_arrivals macros

# INSERTION DELAY
# The lane clock budget is fixed in the specification, and the tree alone
# lands up to 25 ps either side of it from one placement to the next. A
# chain of buffers between the clock port and the root lifts every sink
# alike. It grows until the estimated mean register arrival reaches the aim,
# and the last buffer then takes the size that comes nearest to it. The aim
# is the budget plus the 14 ps by which the routed lane reads below this
# estimate in the flat run (lane_v22b: 250.1 ps here, 236.5 ps flat).
source flow/common/lane_budgets.tcl
lassign [read_lane_clock_budget doc/specification.rst] lane_budget lane_tolerance
set aim [expr {$lane_budget + 14.0}]
set mean [report_clock_arrivals root]
set chain {}
while {[llength $chain] == 0 || $mean < $aim - 3.0} {
  if {[llength $chain] == 4} { error "CTS four root buffers leave the register mean at $mean ps, short of $aim ps" }
  set name clock_delay_[llength $chain]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -net clk -buffer_name $name -net_name ${name}ed
  lappend chain $name
  estimate_parasitics -placement
  set mean [report_clock_arrivals "root buffer [llength $chain]"]
}

set last [sta::sta_to_db_inst [lindex [get_cells [lindex $chain end]*] 0]]
set best ""
set best_error inf
foreach size {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} {
  $last swapMaster [$db findMaster $size]
  estimate_parasitics -placement
  set error [expr {abs([report_clock_arrivals "last root buffer $size"] - $aim)}]
  if {$error < $best_error} {
    set best $size
    set best_error $error
  }
}
$last swapMaster [$db findMaster $best]
estimate_parasitics -placement
set mean [report_clock_arrivals delayed]
puts [format "CTS %d root buffers, the last %s: register mean %.1f ps against an aim of %.1f ps" \
  [llength $chain] $best $mean $aim]

# TRUNK RULE
# Nets above the leaves get double spacing. The kit's width tables allow
# only 1x and 5x wires on M4 to M6, so a double width cannot be drawn and the
# router would drop the rule. Leaf nets keep the default rule to spare tracks.
create_ndr -name clock_trunk -spacing *2
set trunk 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
puts "CTS $trunk trunk nets with double spacing"

# GATED BRANCHES
set bare {}
foreach gate $gates {
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 4} { lappend bare "[$gate getName] ($loads)" }
}
if {[llength $bare]} { error "clock gates without a tree: $bare" }
puts "CTS every clock gate drives a tree"

# REPAIR
# The constraints are read again with the tree in place, so that the port
# budgets count from the mean register arrival.
set ::clock_tree_built 1
read_sdc constraints/trc_lane.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_vt_swap
source flow/lane/port_buffers.tcl
mend_port_buffers CTS
detailed_placement

# HOLD
# Hold is repaired at both corners with 10 ps in hand, for what extraction and
# the detailed routes add at FF.
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
estimate_parasitics -placement
repair_timing -hold -hold_margin 10 -skip_vt_swap
mend_port_buffers HOLD
detailed_placement
check_placement

set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "HOLD %d buffers, %.1f um2 of %.1f um2 of cells (%.2f%%)" $hold_count $hold_area $cell_area \
  [expr {100 * $hold_area / $cell_area}]]

# REPORTS
estimate_parasitics -placement
report_clock_arrivals repaired
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {capacitance slew fanout} > $lane_dir/5_cts.paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {capacitance slew fanout} > $lane_dir/5_cts.hold
report_design_area

write_db $lane_dir/5_cts.odb
write_def $lane_dir/5_cts.def
