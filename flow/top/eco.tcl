set top_dir $::env(TOP_DIR)
source flow/top/corners.tcl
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

# LEAF CHOICE
# Every lane's fastest leaf sets the common target, the latest of them, at
# SS. Legs padded by wire reach their lanes later at FF than legs of cells
# do, and a lane that the top's registers reach early at FF sees its stream
# inputs early there. Of the leaves that land within 3 ps of the target at
# SS, each lane takes the one nearest the lanes' median arrival at FF.
proc lane_arrival_fast {lane} { get_property [sta::db_to_sta_pin [[dict get $::lanes $lane] findITerm clk]] arrival_min_rise }
set fastest {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set leaf [$block findInst clock_leaf_$lane]
  $leaf setDoNotTouch 0
  dict set original $lane [$leaf getMaster]
  set best inf
  foreach master $leaf_masters {
    $leaf swapMaster $master
    set arrivals [list [lane_arrival $lane] [lane_arrival_fast $lane]]
    dict set choices $lane $master $arrivals
    set best [expr {min($best, [lindex $arrivals 0])}]
  }
  dict set fastest $lane $best
}
set target [tcl::mathfunc::max {*}[dict values $fastest]]
set nearest {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set best_gap inf
  dict for {master arrivals} [dict get $choices $lane] {
    set gap [expr {abs([lindex $arrivals 0] - $target)}]
    if {$gap < $best_gap} { dict set nearest $lane $master; set best_gap $gap }
  }
}
set fast_arrivals [lsort -real [lmap lane [dict keys $nearest] {
  lindex [dict get $choices $lane [dict get $nearest $lane]] 1 }]]
set fast_target [lindex $fast_arrivals [expr {[llength $fast_arrivals] / 2}]]
set swapped {}
foreach lane [lsort -integer [dict keys $lanes]] {
  set leaf [$block findInst clock_leaf_$lane]
  set best [dict get $nearest $lane]
  set best_gap inf
  dict for {master arrivals} [dict get $choices $lane] {
    if {abs([lindex $arrivals 0] - $target) > 3.0 && $master ne [dict get $nearest $lane]} continue
    set gap [expr {abs([lindex $arrivals 1] - $fast_target)}]
    if {$gap < $best_gap} { set best $master; set best_gap $gap }
  }
  $leaf swapMaster $best
  $leaf setDoNotTouch 1
  if {$best ne [dict get $original $lane]} { lappend swapped $leaf }
  puts [format "ECO leg %d: leaf %s, %.1f ps against %.1f ps at SS, %.1f ps against %.1f ps at FF" \
    $lane [$best getName] [lane_arrival $lane] $target [lane_arrival_fast $lane] $fast_target]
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
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} { lappend repaired $inst }
}
puts "ECO [llength $repaired] cells added or resized by timing repair"
report_slacks ECO repaired

# PLACEMENT AND ROUTES
# Only the swapped leaves and the repaired cells may move. Their nets lose
# their wires and are routed again, the rest keep theirs.
set swapped [concat $swapped $repaired]
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED FIRM} && [lsearch -exact $swapped $inst] < 0} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
foreach leaf $swapped { $leaf setPlacementStatus PLACED }
detailed_placement
foreach entry $locked { [lindex $entry 0] setPlacementStatus [lindex $entry 1] }
foreach leaf $swapped {
  foreach iterm [$leaf getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  $leaf setPlacementStatus FIRM
}
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $top_dir/6_eco_drc.rpt -verbose 1
# One call stops after five rounds, and can leave markers that further calls
# on the same wires take out.
proc marker_count {file} {
  set handle [open $file]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}
for {set call 2} {$call <= 4 && [marker_count $top_dir/6_eco_drc.rpt]} {incr call} {
  puts "ECO route call $call: [marker_count $top_dir/6_eco_drc.rpt] markers left"
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $top_dir/6_eco_drc.rpt -verbose 1
}
puts "ECO route markers left: [marker_count $top_dir/6_eco_drc.rpt]"

# WIRING FAULTS
# The router can close a ring on a net that it routed again here (top_v26b
# kept one on a scan enable leaf). Such a net loses its wire and is routed
# once more.
set faulty [wiring_fault_nets]
puts "ECO [llength $faulty] nets with wiring faults: $faulty"
if {[llength $faulty]} {
  global_route -start_incremental
  foreach name $faulty { odb::dbWire_destroy [[$block findNet $name] getWire] }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $top_dir/6_eco_drc.rpt -verbose 1
  puts "ECO route markers left: [marker_count $top_dir/6_eco_drc.rpt]"
  puts "ECO wiring faults left: [wiring_faults]"
}
puts "ECO [expr {[llength $swapped] - [llength $repaired]}] leaves swapped"

write_db $top_dir/6_eco.odb
write_def $top_dir/6_eco.def
