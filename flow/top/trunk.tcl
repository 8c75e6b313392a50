set top_dir $::env(TOP_DIR)
set lane_views $::env(LANE_CLOCK_VIEWS)
set lane_count $::env(NUM_LANES)
source flow/top/libraries.tcl
read_liberty $lane_views/trc_lane_ss.lib
read_db $top_dir/4_place.odb
read_sdc constraints/trc_top.sdc
# The shift-mode reset bypass (test_mode ? !hresetn : ...) is folded into the
# reset gates of the core shadow registers, where case analysis on test_mode
# does not cut it. It is cut for layout alone, as for synthesis, so that repair
# does not chase a path that functional mode never takes.
set_false_path -from [get_ports hresetn] -to [get_clocks clk]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

# LANE CLOCK PINS
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "trc_lane" && [regexp {u_lane_(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] != $lane_count || $lane_count < 2} { error "expected $lane_count lanes, found [dict size $lanes]" }
set pin_x {}
for {set index 0} {$index < $lane_count} {incr index} {
  set box [[[dict get $lanes $index] findITerm clk] getBBox]
  lappend pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set lane_pitch [expr {([lindex $pin_x end] - [lindex $pin_x 0]) / ($lane_count - 1)}]

# STRIP
set strip_bottom inf
set strip_top 0
foreach row [$block getRows] {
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
set spacing 170.0
proc slot_x {slot} { expr {[lindex $::pin_x 0] + ($slot - $::shift) * $::lane_pitch} }
proc used {low high} { expr {$high > $::shift && $low < $::shift + $::lane_count} }
set root_x [expr {([slot_x [expr {$slots / 2 - 1}]] + [slot_x [expr {$slots / 2}]]) / 2}]
puts [format "TRUNK %d lanes in %d slots at %.3f um, root at %.3f um, die clock pin at %.3f um" \
  $lane_count $slots $lane_pitch $root_x $port_x]

# BUFFERS AND NETS
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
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

# TRUNK RULES
# Trunk nets are routed on M6 and M7 at twice the width and spacing.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  if {[lsearch -exact [dict values $tap_nets] $net] >= 0} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers M6-M7 [get_nets [$net getName]]
}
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
set_propagated_clock [all_clocks]
clock_tree_synthesis -clk_nets $tree_nets -max_skew 30
detailed_placement
estimate_parasitics -placement

# LANE LATENCY
# The lane views were written with the lane's own tree, together with the mean
# latency from the lane's clock pin to its registers.
set handle [open $lane_views/trc_lane_latency.txt]
set lane_latency [string trim [read $handle]]
close $handle
proc arrival {pin} { get_property $pin arrival_max_rise }
proc lane_arrivals {} {
  lmap index [lsort -integer [dict keys $::lanes]] {
    arrival [sta::db_to_sta_pin [[dict get $::lanes $index] findITerm clk]]
  }
}

# LEG PADDING
# Legs under a branch with one lane load their driver less and arrive early.
# Each early lane's leaf buffer is weakened, and a delay buffer put ahead of
# the lane's clock pin where that is not enough, until the lane arrives within
# 3 ps of the latest one.
set leaf_masters {}
foreach flavour {L R} {
  foreach size {12f 10 8 6f 5 4f 4 3 2} { lappend leaf_masters [$db findMaster BUFx${size}_ASAP7_75t_$flavour] }
}
proc lane_arrival {lane} { arrival [sta::db_to_sta_pin [[dict get $::lanes $lane] findITerm clk]] }
set latest [tcl::mathfunc::max {*}[lane_arrivals]]
foreach lane [lsort -integer [dict keys $leaf_nets]] {
  set leaf [$block findInst clock_leaf_$lane]
  set delays 0
  while {[lane_arrival $lane] < $latest - 3 && $delays <= 3} {
    set best [$leaf getMaster]
    set best_gap inf
    foreach master $leaf_masters {
      $leaf swapMaster $master
      estimate_parasitics -placement
      set gap [expr {abs($latest - [lane_arrival $lane])}]
      if {$gap < $best_gap} { set best $master; set best_gap $gap }
    }
    $leaf swapMaster $best
    estimate_parasitics -placement
    if {[lane_arrival $lane] >= $latest - 3} break
    $leaf swapMaster $trunk_master
    set pin [[dict get $lanes $lane] getName]/clk
    insert_buffer -load_pins [list [get_pins $pin]] -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name clock_pad_${lane} -net_name clock_pad_${lane}
    incr delays
    estimate_parasitics -placement
  }
  puts [format "TRUNK leg %d: leaf %s, %d delay buffers, %.1f ps against %.1f ps" \
    $lane [[$leaf getMaster] getName] $delays [lane_arrival $lane] $latest]
}

# TAP DELAYS
# The top's registers are held to the lanes' mean arrival plus the lane
# latency. Each tap gets delay buffers behind it until the mean arrival of
# the registers behind it comes within 10 ps of that target.
proc tap_registers {tap} {
  set found {}
  set frontier [list [dict get $::tap_nets $tap]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend found [sta::db_to_sta_pin $iterm]
      } elseif {[regexp {^(BUF|ICG|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
        }
      }
    }
  }
  return $found
}
proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin }]] / [llength $pins]}
}
set delay_cell BUFx4f_ASAP7_75t_R
set lane_pins [lane_arrivals]
set target [expr {[tcl::mathop::+ {*}$lane_pins] / [llength $lane_pins] + $lane_latency}]
foreach tap [lsort -dictionary [dict keys $tap_nets]] {
  set registers [tap_registers $tap]
  if {![llength $registers]} continue
  set added 0
  set net_name [[dict get $tap_nets $tap] getName]
  set box [[lindex [[dict get $tap_nets $tap] getITerms] 0] getBBox]
  set location [list [microns [$box xMin]] [microns [$box yMin]]]
  while {[mean_arrival $registers] < $target - 10 && $added < 40} {
    insert_buffer -net $net_name -buffer_cell $delay_cell -location $location \
      -buffer_name clock_${tap}_delay -net_name clock_${tap}_delayed
    incr added
    estimate_parasitics -placement
  }
  puts [format "TRUNK tap %s: %d registers, %d delay buffers, mean arrival %.1f ps against %.1f ps" \
    $tap [llength $registers] $added [mean_arrival $registers] $target]
}
detailed_placement
estimate_parasitics -placement

# REPORTS
set lane_pins [lane_arrivals]
set earliest [tcl::mathfunc::min {*}$lane_pins]
set latest [tcl::mathfunc::max {*}$lane_pins]
for {set index 0} {$index < $lane_count} {incr index} {
  puts [format "TRUNK lane %d clock pin %.1f ps" $index [lindex $lane_pins $index]]
}
puts [format "TRUNK lane clock pins %.1f to %.1f ps, spread %.1f ps (within 20), latest %.1f ps (at most 360), lane latency %.1f ps" \
  $earliest $latest [expr {$latest - $earliest}] $latest $lane_latency]
report_clock_latency

# TIMING WITH THE TREE
# The port delays follow the mean register arrival once the tree is built.
set clock_tree_built 1
read_sdc constraints/trc_top.sdc
set_false_path -from [get_ports hresetn] -to [get_clocks clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $top_dir/5_trunk.ends
report_checks -path_delay min -group_path_count 10 -format end > $top_dir/5_trunk.hold

write_db $top_dir/5_trunk.odb
write_def $top_dir/5_trunk.def
