set top_dir $::env(TOP_DIR)
set lane_views $::env(LANE_CLOCK_VIEWS)
set lane_count $::env(NUM_LANES)
set ::env(LANE_VIEWS) $lane_views
source flow/top/corners.tcl
read_db $top_dir/4_place.odb
read_sdc constraints/trc_top.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# LANE CLOCK PINS
source flow/top/trunk_legs.tcl
if {[dict size $lanes] != $lane_count || $lane_count < 2} { error "expected $lane_count lanes, found [dict size $lanes]" }
set pin_x {}
for {set index 0} {$index < $lane_count} {incr index} {
  set box [[[dict get $lanes $index] findITerm clk] getBBox]
  lappend pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set lane_pitch [expr {([lindex $pin_x end] - [lindex $pin_x 0]) / ($lane_count - 1)}]

# STRIP
# The strip's rows lie above the lanes; the rows under them hold port buffers.
set lanes_top 0
foreach inst [dict values $lanes] { set lanes_top [expr {max($lanes_top, [microns [[$inst getBBox] yMax]])}] }
set strip_bottom inf
set strip_top 0
foreach row [$block getRows] {
  if {[microns [[$row getBBox] yMin]] < $lanes_top} continue
  set strip_bottom [expr {min($strip_bottom, [microns [[$row getBBox] yMin]])}]
  set strip_top [expr {max($strip_top, [microns [[$row getBBox] yMax]])}]
}
set trunk_y [expr {($strip_bottom + $strip_top) / 2}]
set leaf_y [expr {$strip_bottom + 0.27}]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# TREE PLAN
# The trunk is a one-dimensional H-tree over the next power of two of lane
# slots, with the lanes in the middle slots. Every branch halves its span, so
# every slot is reached over the same wire, half the span of the slots less
# half a pitch. Branches to empty slots are left out. A leg longer than the
# longest buffer spacing gets evenly spaced repeaters, the same number on
# every leg of one level.
set slots 1
while {$slots < $lane_count} { set slots [expr {2 * $slots}] }
set shift [expr {($slots - $lane_count) / 2}]
set spacing 120.0
proc slot_x {slot} { expr {[lindex $::pin_x 0] + ($slot - $::shift) * $::lane_pitch} }
proc used {low high} { expr {$high > $::shift && $low < $::shift + $::lane_count} }
set root_x [expr {([slot_x [expr {$slots / 2 - 1}]] + [slot_x [expr {$slots / 2}]]) / 2}]
puts [format "TRUNK %d lanes in %d slots at %.3f um, root at %.3f um, die clock pin at %.3f um" \
  $lane_count $slots $lane_pitch $root_x $port_x]

# BUFFERS AND NETS
set trunk_nets {}
set trunk_insts {}
proc add_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {int($x * $::dbu - $width / 2)}] [expr {int($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::block "${name}_out"]
  [$inst findITerm Y] connect $output_net
  lappend ::trunk_nets $output_net
  lappend ::trunk_insts $inst
  return $output_net
}

# A leg from x0 to x1 on one net, with repeaters, ending in the buffer at x1.
proc add_leg {name net x0 x1 y} {
  set length [expr {abs($x1 - $x0)}]
  set pieces [expr {max(1, int(ceil($length / $::spacing - 1e-6)))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set net [add_buffer ${name}_repeater_$piece [expr {$x0 + ($x1 - $x0) * $piece / $pieces}] $y $net]
  }
  add_buffer $name $x1 $y $net
}

# Branches of the slots low to high, driven by a net that stands at x.
set leaf_nets {}
set leg_inputs {}
proc add_branch {low high net x level} {
  if {![used $low $high]} return
  if {$high - $low == 1} {
    set lane [expr {$low - $::shift}]
    dict set ::leaf_nets $lane $net
    return
  }
  set middle [expr {($low + $high) / 2}]
  foreach {first last} [list $low $middle $middle $high] {
    if {![used $first $last]} continue
    set centre [expr {$last - $first == 1 ? [slot_x $first] : ([slot_x $first] + [slot_x [expr {$last - 1}]]) / 2}]
    set y [expr {$last - $first == 1 ? $::leaf_y : $::trunk_y}]
    set name "clock_trunk_${level}_slot_$first"
    set child [add_leg $name $net $x $centre $y]
    if {$last - $first == 1} { dict set ::leg_inputs [expr {$first - $::shift}] $net }
    add_branch $first $last $child $centre [expr {$level + 1}]
  }
}

# CLOCK GATE COPIES
# A gate whose registers lie near several lanes gets a copy for each further
# lane, on the same clock, enable and test enable, and each copy takes the
# registers nearest to its lane. The gated trees then stay within one lane's
# reach instead of running along the strip, where horizontal tracks are short.
proc nearest_lane {x} {
  set nearest 0
  for {set lane 1} {$lane < $::lane_count} {incr lane} {
    if {abs([lindex $::pin_x $lane] - $x) < abs([lindex $::pin_x $nearest] - $x)} { set nearest $lane }
  }
  return $nearest
}

# The placer does not see the gated clock nets, so it leaves a gate beside
# the register that drives its enable. A gate whose own lane holds none of
# its registers moves to the middle of the group that it keeps: on the top
# of b77efe6 the loop settings' gate stood 450 um east of its registers, and
# the gate's tree brought them to 840 ps.
proc place_gate {gate iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set x [expr {$x / [llength $iterms]}]
  $gate setLocation $x [expr {$y / [llength $iterms]}]
  puts [format "TRUNK gate %s to its registers at x %.1f um" [$gate getName] [microns $x]]
}

set copies 0
foreach gate [lmap iterm [$clock_net getITerms] {
    expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]} }] {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    set box [[$iterm getInst] getBBox]
    dict lappend groups [nearest_lane [microns [expr {([$box xMin] + [$box xMax]) / 2}]]] $iterm
  }
  if {![dict size $groups]} continue
  set box [$gate getBBox]
  set own [nearest_lane [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
  if {![dict exists $groups $own]} {
    set own [lindex [dict keys $groups] 0]
    place_gate $gate [dict get $groups $own]
  }
  if {[dict size $groups] < 2} continue
  foreach lane [dict keys $groups] {
    if {$lane == $own} continue
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_lane_$lane"]
    foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_lane_$lane"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    set x 0
    set y 0
    foreach iterm [dict get $groups $lane] {
      $iterm disconnect
      $iterm connect $copy_net
      set box [[$iterm getInst] getBBox]
      incr x [$box xMin]
      incr y [$box yMin]
    }
    set count [llength [dict get $groups $lane]]
    $copy setLocation [expr {$x / $count}] [expr {$y / $count}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
global_connect
puts "TRUNK $copies clock gate copies"

# ROOT
# With an odd lane count the die pin stands half a pitch from the root, so a
# buffer under the pin drives the leg to the root.
set sinks {}
foreach iterm [$clock_net getITerms] { lappend sinks $iterm }
set feed_net $clock_net
if {abs($port_x - $root_x) > 1.0} {
  set feed_net [add_buffer clock_trunk_feed $port_x $trunk_y $clock_net]
}
set root_net [add_leg clock_trunk_root $feed_net $port_x $root_x $trunk_y]
add_branch 0 $slots $root_net $root_x 1

# LANE LEAVES AND TOP TAPS
# Each lane slot ends in two buffers on its leg net: the leaf that drives the
# lane's clock pin and a tap for the top's plain registers nearest to that
# lane. The tap for the clock gates near the lane hangs one stage earlier, on
# the net that drives the leg, because a register behind a gate sits deeper
# in the tree.
set tap_nets {}
foreach lane [lsort -integer [dict keys $leaf_nets]] {
  set leg [dict get $leaf_nets $lane]
  set x [lindex $pin_x $lane]
  set leaf_net [add_buffer clock_leaf_$lane $x $leaf_y $leg]
  dict set tap_nets register_$lane [add_buffer clock_tap_$lane [expr {$x + 2.0}] $leaf_y $leg]
  dict set tap_nets gate_$lane [add_buffer clock_gate_tap_$lane [expr {$x - 2.0}] $leaf_y [dict get $leg_inputs $lane]]
  set lane_pin [[dict get $lanes $lane] findITerm clk]
  $lane_pin disconnect
  $lane_pin connect $leaf_net
}
foreach iterm $sinks {
  set master [[[$iterm getInst] getMaster] getName]
  if {$master eq "trc_lane"} continue
  set box [[$iterm getInst] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set nearest 0
  for {set lane 1} {$lane < $lane_count} {incr lane} {
    if {abs([lindex $pin_x $lane] - $x) < abs([lindex $pin_x $nearest] - $x)} { set nearest $lane }
  }
  set kind [expr {[string match ICG* $master] ? "gate" : "register"}]
  $iterm disconnect
  $iterm connect [dict get $tap_nets ${kind}_$nearest]
}

# Taps left without loads are taken out again.
foreach tap [dict keys $tap_nets] {
  set net [dict get $tap_nets $tap]
  if {[llength [$net getITerms]] > 1} continue
  set driver [[lindex [$net getITerms] 0] getInst]
  set trunk_insts [lsearch -all -inline -not -exact $trunk_insts $driver]
  set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  dict unset tap_nets $tap
}
global_connect

# SCAN ENABLE TREE
# Placement repair strings scan_en along the strip through chains of small
# buffers, whose last stages leave SE pins over the slew limit. Those buffers
# are taken out and a tree is built by position instead: 24 loads a leaf and
# 12 buffers a branch, under one root at the port buffer. Repair must keep its
# hands off the tree afterwards, or it strings the chains again.
set scan_port_buffer [$block findInst port_buffer_scan_en]
if {$scan_port_buffer eq "NULL"} { error "scan_en has no port buffer" }
set scan_net [[$scan_port_buffer findITerm Y] getNet]
set scan_loads {}
set scan_buffers {}
set frontier [list $scan_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend scan_buffers $inst
      lappend frontier [[$inst findITerm Y] getNet]
    } else {
      lappend scan_loads $iterm
    }
  }
}
# The scan output enable repeaters and the top chains' scan output gates are
# kept from repair, which would refuse them a new net.
proc move_load {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}
foreach iterm $scan_loads { move_load $iterm $scan_net }
foreach inst $scan_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

proc pin_x {iterm} { lindex [$iterm getAvgXY] 1 }
proc pin_y {iterm} { lindex [$iterm getAvgXY] 2 }
proc by_x {a b} { expr {[pin_x $a] - [pin_x $b]} }
proc scan_buffer {name master x y input_net loads} {
  set y [expr {min(max($y, $::strip_bottom * $::dbu), ($::strip_top - 1.0) * $::dbu)}]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  # A net named like its driver makes the SPEF's node names ambiguous.
  set net [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm Y] connect $net
  foreach iterm $loads { move_load $iterm $net }
  [$inst findITerm A] connect $input_net
  lappend ::scan_tree_nets $net
  return [$inst findITerm A]
}
# One level: the loads, in order of x, go in groups of at most a count and a
# span to buffers at their centres.
proc scan_level {loads count span master level} {
  set inputs {}
  set loads [lsort -command by_x $loads]
  set group {}
  foreach iterm [concat $loads [list {}]] {
    if {[llength $group] && ($iterm eq "" || [llength $group] == $count
        || [pin_x $iterm] - [pin_x [lindex $group 0]] > $span * $::dbu)} {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { pin_x $load }]] / double([llength $group])}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { pin_y $load }]] / double([llength $group])}]
      lappend inputs [scan_buffer scan_enable_${level}_[llength $inputs] $master $x $y $::scan_net $group]
      set group {}
    }
    if {$iterm ne ""} { lappend group $iterm }
  }
  return $inputs
}
set scan_tree_nets [list $scan_net]
set scan_inputs [scan_level $scan_loads 24 40 BUFx4f_ASAP7_75t_R leaf]
set scan_inputs [scan_level $scan_inputs 12 120 BUFx8_ASAP7_75t_R branch]
set scan_inputs [scan_level $scan_inputs 12 120 BUFx16f_ASAP7_75t_R section]

# The sections hang on a spine of repeaters that runs both ways from the
# port buffer, one repeater beside each section buffer.
set scan_port_x [pin_x [$scan_port_buffer findITerm Y]]
set scan_inputs [lsort -command by_x $scan_inputs]
set west [lreverse [lmap iterm $scan_inputs { expr {[pin_x $iterm] < $scan_port_x ? $iterm : [continue]} }]]
set east [lmap iterm $scan_inputs { expr {[pin_x $iterm] >= $scan_port_x ? $iterm : [continue]} }]
set spine 0
foreach side [list $west $east] {
  set net $scan_net
  foreach iterm $side {
    set input [scan_buffer scan_enable_spine_$spine BUFx16f_ASAP7_75t_R [pin_x $iterm] [pin_y $iterm] $net [list $iterm]]
    set net [[[$input getInst] findITerm Y] getNet]
    incr spine
  }
}
foreach net $scan_tree_nets { $net setDoNotTouch 1 }
global_connect
puts [format "TRUNK scan enable tree over %d loads, %d old buffers taken out" [llength $scan_loads] [llength $scan_buffers]]

# TRUNK RULES
# Trunk nets are routed on M6 and M7 at twice the spacing. M6 allows no double
# width (its widths are 1x and 5x), so the router drew the legs at 1x while the
# estimates took 2x, and the extracted legs came out 40 to 60 ps later than
# their global routes. The rule now asks for the width that is drawn.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
foreach net $trunk_nets {
  if {[lsearch -exact [dict values $tap_nets] $net] >= 0} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
}
source flow/top/trunk_layers.tcl
detailed_placement
foreach inst $trunk_insts { $inst setPlacementStatus FIRM }

# TREES BELOW THE TAPS
# The taps, the gated nets behind them and the hclk tree are built by the
# tree builder. Every net behind a clock gate is listed, or it gets no tree.
set tree_nets [lmap net [dict values $tap_nets] { $net getName }]
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The trees use the lane tree's SLVT buffers, so that the top's registers
# keep their place against the lanes' registers from SS to FF. They get no
# wide rule, since every horizontal track of the strip is needed.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $tree_nets -max_skew 30 -apply_ndr none -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
detailed_placement
estimate_parasitics -placement

# LEG PADDING
pad_legs TRUNK -placement

# TAP POINTS
# A tap whose registers come more than 6 ps after the target moves one trunk
# stage up, next to that stage's buffer, so that only its own net grows. The
# taps then get their delays, and the legs are padded again.
set target [tap_target]
foreach tap [lsort -dictionary [dict keys $tap_nets]] {
  set registers [tap_registers [dict get $tap_nets $tap]]
  if {![llength $registers]} continue
  set tap_inst [net_driver [dict get $tap_nets $tap]]
  set tap_input [$tap_inst findITerm A]
  set raised 0
  while {[mean_arrival $registers] > $target + 6.0} {
    set upstream [net_driver [$tap_input getNet]]
    if {$upstream eq "" || [lsearch -exact $trunk_insts $upstream] < 0} break
    $tap_input disconnect
    $tap_input connect [[$upstream findITerm A] getNet]
    $tap_inst setPlacementStatus PLACED
    lassign [$upstream getLocation] x y
    $tap_inst setLocation [expr {$x + [[$upstream getMaster] getWidth]}] $y
    incr raised
    estimate_parasitics -placement
  }
  puts [format "TRUNK tap %s: %d stages up" $tap $raised]
}
delay_taps TRUNK -placement
detailed_placement
pad_legs TRUNK -placement
detailed_placement
estimate_parasitics -placement

# REPORTS
source flow/top/clock_report.tcl
report_top_clock TRUNK built

# HAND-BUILT CLOCK CELLS
# Repair must neither resize nor remove the trunk, the leaves, the taps or
# their delay buffers, which were balanced above.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|leaf|tap|gate_tap|pad|register_|gate_)} [$inst getName]]} { lappend clock_cells [$inst getName] }
}
set_dont_touch [get_cells $clock_cells]
puts "TRUNK [llength $clock_cells] hand-built clock cells kept as they are"

# PORT BUFFERS
# The port buffers were placed beside their pins and fixed at the floorplan.
set port_buffers [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {
  expr {[$inst isDoNotTouch] && [$inst isFixed] ? [$inst getName] : [continue]}
}] {^(input|output|port_buffer_)}]]
puts "TRUNK $port_buffers port buffers kept where the floorplan put them"

# TIMING WITH THE TREE
# The port delays follow the mean register arrival once the tree is built.
set ::clock_tree_built 1
read_sdc constraints/trc_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slacks TRUNK built
report_checks -path_delay max -group_path_count 10 -format end > $top_dir/5_trunk_built.ends
report_checks -path_delay min -group_path_count 10 -format end > $top_dir/5_trunk_built.hold

# REPAIR
# Setup is repaired at SS, hold at SS and FF with 5 ps in hand for the
# extracted wires.
repair_design
repair_timing -setup
detailed_placement
estimate_parasitics -placement
# The hold-buffer cells (HB*), which the general list keeps out, are freed
# for hold repair alone: one of them does the work of two small buffers.
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5
set_dont_use [get_lib_cells {*/HB*_ASAP7_75t_*}]
detailed_placement
check_placement

# REPORTS AFTER REPAIR
estimate_parasitics -placement
report_hold_cells TRUNK
report_top_clock TRUNK repaired
report_slacks TRUNK repaired
report_clock_skew -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay max -group_path_count 10 -format end > $top_dir/5_trunk.ends
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {capacitance slew fanout} > $top_dir/5_trunk.paths
report_checks -path_delay min -group_path_count 10 -format end > $top_dir/5_trunk.hold
report_design_area

write_db $top_dir/5_trunk.odb
write_def $top_dir/5_trunk.def
