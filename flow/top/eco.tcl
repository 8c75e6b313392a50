set top_dir $::env(TOP_DIR)
source flow/top/corners.tcl
source flow/common/flavours.tcl
read_db $top_dir/6_route.odb
set trunk_stage eco
source flow/top/trunk_layers.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

# EXTRACTED ARRIVALS
# The legs were padded on global-route estimates, which the routed wires
# overshoot. The lane pins are evened out again on the extracted wires. A
# leaf swap keeps its nets and their parasitics, so every choice below is
# timed on the extracted wires.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_dir/6_eco_before.spef
read_spef -corner slow $top_dir/6_eco_before.spef
read_spef -corner fast $top_dir/6_eco_before.spef

# CONSTRAINTS
# Read after the SPEF, so that the port budgets count from the register
# nearest the extracted mean arrival, as sign-off takes it. Read before it,
# they counted from a register 13 ps ahead of that mean.
set ::clock_tree_built 1
read_sdc constraints/trc_top.sdc
set_propagated_clock [all_clocks]
source flow/top/clock_report.tcl
source flow/top/trunk_legs.tcl
report_top_clock ECO extracted

# LEG CHOICE
# Each cell of a lane's own leg, its leaf and the delay buffers under it, may
# take another buffer, so that a leg padded on the global routes can also
# come back earlier. The common target is the latest of the lanes' fastest
# arrivals at SS. Each lane is brought to it cell by cell, and of the leaves
# that land within 3 ps of it, each lane takes the one nearest the lanes'
# median arrival at FF, since legs padded by wire reach their lanes later at
# FF than legs of cells do.
proc lane_arrival_fast {lane} { get_property [sta::db_to_sta_pin [[dict get $::lanes $lane] findITerm clk]] arrival_min_rise }
proc leg_cells {lane} {
  set cells {}
  set iterm [[dict get $::lanes $lane] findITerm clk]
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} break
    set cells [linsert $cells 0 $driver]
    if {[$driver getName] eq "clock_leaf_$lane"} break
    set iterm [$driver findITerm A]
  }
  return $cells
}
# Each cell of the leg takes the buffer that brings the lane nearest the
# goal. With flavours set, only the threshold flavours of its own size, whose
# footprint and pins are the same, so that no wire changes.
proc flavours {master} {
  set name [$master getName]
  set found {}
  foreach flavour {R L SL} {
    set other [[ord::get_db] findMaster [regsub {_(R|L|SL)$} $name _$flavour]]
    if {$other ne "NULL"} { lappend found $other }
  }
  return $found
}
proc settle_leg {lane goal {flavours_only 0}} {
  foreach round {1 2} {
    foreach cell [leg_cells $lane] {
      set best [$cell getMaster]
      set best_gap inf
      foreach master [expr {$flavours_only ? [flavours $best] : $::leaf_masters}] {
        $cell swapMaster $master
        set gap [expr {abs([lane_arrival $lane] - $goal)}]
        if {$gap < $best_gap} { set best $master; set best_gap $gap }
      }
      $cell swapMaster $best
    }
  }
}
set original {}
set fastest {}
foreach lane [lsort -integer [dict keys $lanes]] {
  foreach cell [leg_cells $lane] {
    $cell setDoNotTouch 0
    dict set original $cell [$cell getMaster]
  }
  settle_leg $lane 0.0
  dict set fastest $lane [lane_arrival $lane]
}
set target [tcl::mathfunc::max {*}[dict values $fastest]]
foreach lane [lsort -integer [dict keys $lanes]] { settle_leg $lane $target }
set fast_arrivals [lsort -real [lmap lane [dict keys $lanes] { lane_arrival_fast $lane }]]
set fast_target [lindex $fast_arrivals [expr {[llength $fast_arrivals] / 2}]]
set swapped {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set leaf [$block findInst clock_leaf_$lane]
  set best [$leaf getMaster]
  set best_gap inf
  foreach master $leaf_masters {
    $leaf swapMaster $master
    if {abs([lane_arrival $lane] - $target) > 3.0} continue
    set gap [expr {abs([lane_arrival_fast $lane] - $fast_target)}]
    if {$gap < $best_gap} { set best $master; set best_gap $gap }
  }
  $leaf swapMaster $best
  foreach cell [leg_cells $lane] {
    $cell setDoNotTouch 1
    if {[$cell getMaster] ne [dict get $original $cell]} { lappend swapped $cell }
  }
  puts [format "ECO leg %d: %s, %.1f ps against %.1f ps at SS, %.1f ps against %.1f ps at FF" \
    $lane [join [lmap cell [leg_cells $lane] { [$cell getMaster] getName }] " > "] \
    [lane_arrival $lane] $target [lane_arrival_fast $lane] $fast_target]
}
report_top_clock ECO padded

# TAP DELAYS
# The taps were delayed on placement estimates, and the routed register trees
# spread their means by 40 ps, which a table-write stage from the west taps
# to the east ones could not absorb. Each tap comes back within 8 ps of the
# target, half a delay buffer: a late tap loses the last buffers of its
# chain, an early one gains buffers beside it.
set target [tap_target]
foreach tap_inst [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[regexp {^clock_(tap|gate_tap)_\d+$} [$inst getName]] ? $inst : [continue]} }]] {
  set registers [tap_registers [[$tap_inst findITerm Y] getNet]]
  if {![llength $registers]} continue
  set tap_input [$tap_inst findITerm A]
  set before [mean_arrival $registers]
  $tap_inst setDoNotTouch 0
  set removed 0
  while {[mean_arrival $registers] > $target + 8.0} {
    set delay [net_driver [$tap_input getNet]]
    if {$delay eq "" || ![string match clock_*_delay* [$delay getName]]} break
    set delayed [$tap_input getNet]
    set chain_net [[$delay findITerm A] getNet]
    $delay setDoNotTouch 0
    $tap_input disconnect
    $tap_input connect $chain_net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
    incr removed
  }
  set tap [regsub {^clock_} [$tap_inst getName] {}]
  set added 0
  while {[mean_arrival $registers] < $target - 8.0 && $added < 4} {
    lassign [$tap_inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -load_pins [list [sta::db_to_sta_pin $tap_input]] -buffer_cell BUFx2_ASAP7_75t_SL \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_${tap}_eco_delay -net_name clock_${tap}_eco_delayed
    incr added
  }
  $tap_inst setDoNotTouch 1
  if {$removed || $added} {
    lappend swapped $tap_inst
    foreach inst [get_cells -quiet clock_${tap}_eco_delay*] {
      set delay [sta::sta_to_db_inst $inst]
      $delay setDoNotTouch 1
      lappend swapped $delay
    }
  }
  puts [format "ECO tap %s: %d registers, %d delay buffers out, %d in, mean %.1f ps to %.1f ps against %.1f ps" \
    $tap [llength $registers] $removed $added $before [mean_arrival $registers] $target]
}
report_top_clock ECO taps
report_slacks ECO taps

# LANE PORT BUDGETS
# The repair below sees each lane port that misses its setup budget through a
# tightened check, which holds only in this session.
source flow/top/port_budgets.tcl
set shortfalls [budget_shortfalls]
report_shortfalls ECO $shortfalls

lassign [tighten_for_budgets $shortfalls] paths unmended
puts "ECO budgets: $paths paths tightened, $unmended shortfalls left to the report"

# TIMING REPAIR
# The last misses on the extracted wires are mended by hold buffers and by
# sizing for setup. The cells that this adds or resizes are placed among the
# fixed ones below, and their nets routed again.
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }
# The scan flops may take another threshold here, since every flop is one.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
# The two smallest delay cells only: HB4xp67 takes three times its FF delay
# at SS, and strung after a lane output it overshot the hold budget by 40 ps
# at FF and broke the setup budget at SS.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
# Hold repair takes only the endpoints that miss. With a margin it also took
# the lane stream pins, whose nets are kept from repair, and strung 1,502
# buffers elsewhere for six endpoints.
# At the bound the repair stops with an error, and the stage goes on with
# what it mended.
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 0.5} message]} {
  puts "ECO hold repair stopped: $message"
}
set_dont_use [get_lib_cells {*/HB*_ASAP7_75t_*}]
# Sign-off's own extraction read the routed top up to 14 ps slower than this
# one on the long strip wires, so setup is mended to a margin of 15 ps.
eco_repair_effort
repair_timing -setup -setup_margin 15

# USEFUL SKEW
# A top register whose clock comes far earlier than its launching
# register's can miss setup where the repair has nothing left to size: the
# drift loop centre's sum register, fed by the east hop across 84 ps of
# skew, kept -4.6 ps after routing on the lane_v18 rebuild. Each register
# under the target takes delay buffers ahead of its clock pin up to the
# target, as long as the paths that it launches keep 10 ps of setup and its
# own inputs, the scan input too, keep 15 ps of hold at FF. The tightened
# lane ports are left to the repair.
set tightened {}
foreach item $shortfalls {
  foreach end [lindex $item 6] { dict set tightened [get_full_name $end] 1 }
}
set skew_buffers 0
# Registers on port paths take no delay here, since sign-off holds their
# clocks within 5% of the period of their mean: on top_v38b the step
# delayed 71 merge centre registers, defect port registers among them, by up
# to two buffers, and ev_trailer_drops[29] came 42.6 ps after that mean
# (35.7 ps allowed).
proc port_registers {} {
  set core {}
  foreach cell [all_registers -clock clk -cells] { dict set core [get_full_name $cell] 1 }
  set pins {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $path startpoint]
  }
  set registers {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] && [dict exists $core [get_full_name $cell]]} { dict set registers [get_full_name $cell] 1 }
  }
  return $registers
}
proc skew_registers {tag target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set before $::skew_buffers
  set ports [port_registers]
  puts "$tag skew: [dict size $ports] registers on port paths left as they are"
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port] || [dict exists $::tightened [get_full_name $end]]} continue
    set cell [get_cells -of_objects $end]
    set cell_name [get_full_name $cell]
    set clock_pin [get_pins -quiet $cell_name/CLK]
    if {![llength $clock_pin] || [get_property $cell ref_name] eq "trc_lane" || [dict exists $ports $cell_name]} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
      expr {[get_full_name $pin] eq "$cell_name/CLK" ? [continue] : $pin}
    }]
    set added 0
    while {[get_property $end slack_max] < $target && $added < 3} {
      set needed [expr {$target - [get_property $end slack_max]}]
      if {[worst_slack $outputs max] < $needed + 10.0 || [worst_slack $inputs min] < 15.0} break
      lassign [[sta::sta_to_db_inst $cell] getLocation] x y
      insert_buffer -load_pins [list $clock_pin] -buffer_cell BUFx2_ASAP7_75t_SL \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_skew_$::skew_buffers -net_name clock_skew_$::skew_buffers
      incr added
      incr ::skew_buffers
    }
    puts [format "%s skew %s: %d delay buffers on its clock, setup %.1f ps, hold %.1f ps" \
      $tag $cell_name $added [get_property $end slack_max] [worst_slack $inputs min]]
  }
  puts "$tag skew: [expr {$::skew_buffers - $before}] delay buffers ahead of register clock pins"
}
skew_registers ECO 10.0
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} { lappend repaired $inst }
}
puts "ECO [llength $repaired] cells added or resized by timing repair"
report_slacks ECO repaired

# SCAN ENABLE SPINE
# The spine has a repeater beside each section buffer, and sections can lie
# up to 150 um apart: on top_v35, 137 um of spine gave 352 ps of slew at the
# next repeater, against 320 ps. A repeater goes midway on each spine net
# whose repeaters stand over 80 um apart. The trunk stage keeps its spine,
# since a new placement there moved the lane clock pins 24 ps apart
# (top_v36).
set spine_cells {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] { expr {[regexp {^scan_enable_spine_\d+$} [$inst getName]] ? [$inst getName] : [continue]} }]] {
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver [net_driver $net]
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  if {abs($x - $driver_x) <= 80 * $dbu} continue
  set repeater_name scan_enable_repeater_[llength $spine_cells]
  $net setDoNotTouch 0
  insert_buffer -load_pins [list [sta::db_to_sta_pin $input]] -buffer_cell BUFx16f_ASAP7_75t_R \
    -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {$y / double($dbu)}]] \
    -buffer_name $repeater_name -net_name $repeater_name
  $net setDoNotTouch 1
  set repeater [net_driver [$input getNet]]
  $repeater setDoNotTouch 1
  [$input getNet] setDoNotTouch 1
  lappend spine_cells $repeater
  puts [format "ECO spine: %s before %s, %.1f um from %s" [$repeater getName] [$inst getName] \
    [expr {abs($x - $driver_x) / double($dbu)}] [$driver getName]]
}

# PLACEMENT AND ROUTES
# Only the swapped leaves and the repaired cells may move. Their nets lose
# their wires and are routed again, the rest keep theirs.
# One router call stops after five rounds, and can leave markers that
# further calls on the same wires take out. The router can also close a ring
# on a net that it routed again here (top_v26b kept one on a scan enable
# leaf). Such a net loses its wire and is routed once more.
proc marker_count {file} {
  set handle [open $file]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}
proc route_cells {tag cells} {
  set block [ord::get_db_block]
  set report $::top_dir/6_eco_drc.rpt
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM} && [lsearch -exact $cells $inst] < 0} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  foreach cell $cells { $cell setPlacementStatus PLACED }
  detailed_placement
  foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    $cell setPlacementStatus FIRM
  }
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M4-M7
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1
  for {set call 2} {$call <= 4 && [marker_count $report]} {incr call} {
    puts "$tag route call $call: [marker_count $report] markers left"
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1
  }
  puts "$tag route markers left: [marker_count $report]"

  set faulty [wiring_fault_nets]
  puts "$tag [llength $faulty] nets with wiring faults: $faulty"
  if {[llength $faulty]} {
    global_route -start_incremental
    foreach name $faulty { odb::dbWire_destroy [[$block findNet $name] getWire] }
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1
    puts "$tag route markers left: [marker_count $report]"
    puts "$tag wiring faults left: [wiring_faults]"
  }
}
route_cells ECO [concat $swapped $repaired $spine_cells]
puts "ECO [llength $swapped] leg cells swapped"

# LEG TRIM
# The leg cells that moved above were routed again, which moves their lanes
# by up to 13 ps. On the extracted wires each leg cell may now take another
# threshold flavour of its own size, whose footprint and pins are the same,
# so no wire changes. The goal is the arrival that every lane can reach, or
# the middle of the gap where none can.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_dir/6_eco_trim.spef
read_spef -corner slow $top_dir/6_eco_trim.spef
read_spef -corner fast $top_dir/6_eco_trim.spef
report_top_clock ECO routed
set earliest {}
set latest {}
foreach lane [lsort -integer [dict keys $lanes]] {
  foreach cell [leg_cells $lane] { $cell setDoNotTouch 0 }
  settle_leg $lane 0.0 1
  lappend earliest [lane_arrival $lane]
  settle_leg $lane 1000.0 1
  lappend latest [lane_arrival $lane]
}
set low [tcl::mathfunc::max {*}$earliest]
set high [tcl::mathfunc::min {*}$latest]
set goal [expr {($low + $high) / 2.0}]
foreach lane [lsort -integer [dict keys $lanes]] {
  settle_leg $lane $goal 1
  foreach cell [leg_cells $lane] { $cell setDoNotTouch 1 }
  puts [format "ECO trim leg %d: %s, %.1f ps against %.1f ps" $lane \
    [join [lmap cell [leg_cells $lane] { [$cell getMaster] getName }] " > "] [lane_arrival $lane] $goal]
}
report_top_clock ECO trimmed
report_slacks ECO trimmed

# LAST MISSES
# The ECO's own routes move some strip paths by up to 8 ps (the divider's
# remainder on top_v32, -3.9 ps after routing), and sign-off's extraction
# reads the strip's long wires up to 14 ps slower than this one (the spine
# from slice 2 to 3 on top_vB3, over 6 ps here and -4.0 ps in sign-off).
# On the extracted wires, registers under 15 ps take delay buffers on their
# clocks once more, and the new buffers are placed and routed.
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] 1 }
skew_registers LAST 15.0
set added [lmap inst [$block getInsts] { expr {[dict exists $masters [$inst getName]] ? [continue] : $inst} }]
if {[llength $added]} { route_cells LAST $added }

# LAST BUDGETS
# The ECO's routes can also leave a lane input short of its setup budget
# margin: lane 4's table data on top_v38, 12.5 ps short after routing. On
# the wires extracted once more, the cells on the top's side of the worst
# path through such a pin take a faster threshold flavour of their own size,
# which keeps footprint, pins and wires, one cell at a time from the launch,
# until the pin meets the margin. A swap that takes hold at any endpoint
# behind the cell lower, and under 10 ps, is taken back.
# The SDC is read again after the SPEF, as the final stage reads it, so that
# the inputs count from the register nearest the mean arrival of these
# wires. An input's shortfall rests on arrivals alone, which the checks
# tightened above leave as they are.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $top_dir/6_eco_last.spef
read_spef -corner slow $top_dir/6_eco_last.spef
read_spef -corner fast $top_dir/6_eco_last.spef
read_sdc constraints/trc_top.sdc
set_propagated_clock [all_clocks]
proc input_shortfalls {} {
  lmap item [budget_shortfalls] {
    expr {[lindex $item 3] eq "setup" && [get_property [lindex $item 2] direction] eq "input" ? $item : [continue]}
  }
}
proc setup_short {pin} {
  foreach item [input_shortfalls] {
    if {[get_full_name [lindex $item 2]] eq $pin} { return [lindex $item 4] }
  }
  return 0.0
}
set shortfalls [input_shortfalls]
report_shortfalls LAST $shortfalls
set flavoured 0
foreach item $shortfalls {
  lassign $item lane group pin check short
  set name [get_full_name $pin]
  set path [lindex [find_timing_paths -through $pin -path_delay max -sort_by_slack] 0]
  incr flavoured [flavour_path $path {setup_short $name}]
  puts [format "LAST budget %s: %.1f ps short before, %.1f ps after" $name $short [setup_short $name]]
}
puts "LAST budgets: $flavoured cells took a faster flavour"

# LAST SETUP
# The ECO's routes cost the paths that the repair left near its margin up to
# 15 ps, and sign-off's extraction reads the strip's long wires a few
# picoseconds slower still: top_vB ended at -0.3 ps here and -3.9 ps in
# sign-off, on the spine between its second and third slice. On the same
# wires every path under 10 ps of setup at SS takes faster flavours in the
# same way, which keeps every route.
flavour_short_paths "LAST setup" 10 200

# LAST INSERTION
# A clock gate whose registers spread over the strip drives a deep tree of
# its own, and on top_vB the loop settings' gate, the kit's x1 RVT cell,
# brought its registers to 650.4 ps, over the 650 ps insertion limit. A
# gate whose latest register arrives after 640 ps at SS, and the buffers
# under it, take the fastest flavour of their own size, which keeps every
# route.
set quickened 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set cells [list $gate]
  set registers {}
  set frontier [list [[$gate findITerm GCLK] getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        lappend registers [sta::db_to_sta_pin $iterm]
      } elseif {[string match BUF* $master]} {
        lappend cells $inst
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  if {![llength $registers]} continue
  set latest [tcl::mathfunc::max {*}[lmap pin $registers { get_property $pin arrival_max_rise }]]
  if {$latest < 640.0} continue
  foreach cell $cells {
    while {[set other [faster [$cell getMaster]]] ne ""} { $cell swapMaster $other }
  }
  incr quickened
  puts [format "LAST insertion %s: %d registers, latest %.1f ps before, %.1f ps after" [$gate getName] \
    [llength $registers] $latest [tcl::mathfunc::max {*}[lmap pin $registers { get_property $pin arrival_max_rise }]]]
}
puts "LAST insertion: $quickened clock gates took the fastest flavour"

# LAST HOLD
# The hold repair above counted the ports from the register picked before
# the ECO's routes. Counted from the one picked now, as the final stage
# counts, a scan input into a register whose clock the skew step delayed
# can come out short (scan_in[24], -0.3 ps at FF on top_v38). Such misses
# take hold buffers here, which are placed and routed.
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] 1 }
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_*}]
if {[catch {repair_timing -hold -hold_margin 0 -max_buffer_percent 0.1} message]} {
  puts "LAST hold repair stopped: $message"
}
set_dont_use [get_lib_cells {*/HB*_ASAP7_75t_*}]
set added [lmap inst [$block getInsts] { expr {[dict exists $masters [$inst getName]] ? [continue] : $inst} }]
puts "LAST hold: [llength $added] buffers"
if {[llength $added]} { route_cells LAST $added }

write_db $top_dir/6_eco.odb
write_def $top_dir/6_eco.def
