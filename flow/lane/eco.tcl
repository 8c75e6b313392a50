set lane_dir $::env(LANE_DIR)
source $::env(LAYOUT_HOOKS)
source flow/lane/corners.tcl
source flow/lane/clock_report.tcl
read_db $lane_dir/6_route.odb
set ::clock_tree_built 1
read_sdc constraints/trc_lane.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]

# TIMING
# Worst slacks on extracted wires, as the final stage reports them.
proc report_slacks {stage spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules {*}$::extract_tolerant
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set result {}
  foreach scene {slow fast} {
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scene $scene -group_path_count 1 -format end}
      set slacks [regexp -all -inline {\-?[0-9]+\.[0-9]+(?= \((?:MET|VIOLATED)\))} $text]
      if {![llength $slacks]} { error "no $side path at $scene" }
      set check "$scene [expr {$side eq "max" ? "setup" : "hold"}]"
      set worst [tcl::mathfunc::min {*}$slacks]
      puts [format "ECO %s %s worst slack %.2f ps" $stage $check $worst]
      dict set result $check $worst
    }
  }
  report_clock_arrivals $stage
  return $result
}

# MARKERS
proc read_markers {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  set markers {}
  foreach {- type sources x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    set box {}
    foreach value [list $x1 $y1 $x2 $y2] { lappend box [expr {round($value * $::dbu)}] }
    lappend markers [list $type [string map {\\ {}} $sources] $box $layer]
  }
  if {[llength $markers] != [regexp -all {violation type:} $text]} { error "unreadable marker in $file" }
  return $markers
}

proc wire_touches {net box layer} {
  lassign $box x1 y1 x2 y2
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape xMin] > $x2 || [$shape xMax] < $x1 || [$shape yMin] > $y2 || [$shape yMax] < $y1} continue
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [[$shape getTechLayer] getName]
    }
    if {$layer in $layers} { return 1 }
  }
  return 0
}

proc wire_lengths {} {
  set lengths {}
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set lengths [$net getName] [$wire getLength] }
  }
  return $lengths
}

set markers [read_markers $lane_dir/6_route_drc.rpt]
file copy -force $lane_dir/6_route_drc.rpt $lane_dir/6_eco_drc.rpt
set marker_count [llength $markers]
set slacks_before [report_slacks before $lane_dir/6_eco.spef]
set lengths_before [wire_lengths]

# ROUTING ROUNDS
# The router reaches some unmirrored macro pins from the inner M5 track, and
# the via's M4 patch then lands beside the macro's supply bar. An M4 and M5
# blockage behind each marked pin leaves it open only from outside.
set_routing_layers -signal M2-M6 -clock M4-M6
set blockages {}
set blocked_pins {}
set rerouted {}
for {set round 1} {$round <= 3 && [llength $markers]} {incr round} {
  set nets {}
  set pins {}
  foreach marker $markers {
    lassign $marker type sources box layer
    set candidates {}
    set insts {}
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [set net [$block findNet $name]] ne "NULL"} {
        lappend candidates $net
      }
      if {[regexp {^inst:(.+)$} $source -> name] && [set inst [$block findInst $name]] ne "NULL"} {
        lappend insts $inst
      }
    }
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend candidates [$iterm getNet] }
      }
    }
    set found 0
    foreach net [lsort -unique $candidates] {
      if {[$net getSigType] in {POWER GROUND} || ![wire_touches $net $box $layer]} continue
      incr found
      lappend nets $net
      lassign $box x1 y1 x2 y2
      foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        if {[$pin xMin] > $x2 + 100 || [$pin xMax] < $x1 - 100 || [$pin yMin] > $y2 + 100 || [$pin yMax] < $y1 - 100} continue
        lappend pins $iterm
      }
    }
    if {!$found} { error "no signal wire at the $type marker ($box) on $layer" }
  }
  set nets [lsort -unique $nets]

  # PIN APPROACH
  foreach iterm [lsort -unique $pins] {
    if {$iterm in $blocked_pins} continue
    lappend blocked_pins $iterm
    set pin [$iterm getBBox]
    set outline [[$iterm getInst] getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set m5 [[$block getDataBase] getTech]
    set m5 [$m5 findLayer M5]
    if {[$pin xMin] == [$outline xMin]} {
      set x1 [$pin xMax]
      set x2 [expr {[$pin xMax] + 88}]
    } elseif {[$pin xMax] == [$outline xMax]} {
      set x1 [expr {[$pin xMin] - 88}]
      set x2 [$pin xMin]
    } else {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on a side edge"
    }
    lappend blockages [odb::dbObstruction_create $block $layer $x1 [$pin yMin] $x2 [$pin yMax]]
    lappend blockages [odb::dbObstruction_create $block $m5 $x1 [expr {[$pin yMin] - 150}] $x2 [expr {[$pin yMax] + 150}]]
    puts [format "ECO round %d: blockage behind %s/%s at %.3f %.3f" $round \
      [string map {\\ {}} [[$iterm getInst] getName]] [[$iterm getMTerm] getName] \
      [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin yMin]) / $dbu}]]
  }

  # REROUTE
  puts "ECO round $round: [llength $markers] markers, [llength $nets] nets routed again: [lmap net $nets {$net getName}]"
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $lane_dir/6_eco_drc.rpt -verbose 1
  set markers [read_markers $lane_dir/6_eco_drc.rpt]
}

# The blockages only steer the router, so the database leaves without them.
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# TIMING REPAIR
# Slew and setup misses left on the extracted wires are mended by the
# repair's usual moves. Only the new and resized cells may move, and their
# nets are routed again.
set slacks_routed [report_slacks routed $lane_dir/6_eco.spef]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [$inst getMaster] }
# The scan flops may take another threshold here, since every flop is one.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
eco_repair_effort
# The repair can also rewire a net without a new cell (net4597 on lane_v20),
# so the routes are opened before it.
# The scan enable is held by case analysis, so the timer carries no slew
# on its tree and the repair would pass it over, while sign-off judges its
# slew in both modes (a repair inverter on lane_v22 drove 13 loads at
# 0.344 ns against 0.32). It is freed while the design is repaired.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 2
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} { lappend resized $inst }
}
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { lappend unwired [$net getName] }
}
puts "ECO [llength $resized] cells added or resized by timing repair, [llength $unwired] nets left without wires: $unwired"
if {![llength $resized] && ![llength $unwired]} {
  global_route -end_incremental
} else {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      lappend locked $inst
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
      }
    }
  }
  set rerouted [concat $rerouted $unwired]
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $lane_dir/6_eco_drc.rpt -verbose 1
  set markers [read_markers $lane_dir/6_eco_drc.rpt]
}

# CHECKS
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set lengths_after [wire_lengths]
set changed 0
dict for {name length} $lengths_after {
  if {![dict exists $lengths_before $name] || [dict get $lengths_before $name] != $length} { incr changed }
}
puts "ECO nets routed again [llength [lsort -unique $rerouted]], nets with changed wires $changed"
puts "ECO markers $marker_count -> [llength $markers]"
if {[llength $markers]} { error "[llength $markers] markers left, see $lane_dir/6_eco_drc.rpt" }
if {[llength $unrouted]} { error "[llength $unrouted] nets unrouted: [lrange $unrouted 0 9]" }

# LAST SETUP
# An output port whose hold buffers fill the window between its -min and -max
# budgets can miss setup by a few picoseconds once routed, and the repair
# then takes its moves back (flag_data and grad_data, -2.0 ps on the lane of
# c225c03). On the extracted wires every path under 5 ps of setup at SS
# takes faster flavours cell by cell, as long as hold keeps 10 ps, which
# keeps every route.
source flow/common/flavours.tcl
report_slacks last $lane_dir/6_eco_last.spef
flavour_short_paths "ECO last setup" 5 100

# DATABASE
write_db $lane_dir/6_eco.odb
write_def $lane_dir/6_eco.def

# TIMING AFTER
# The longer ways round may cost a few picoseconds, no more.
set slacks_after [report_slacks after $lane_dir/6_eco.spef]
set losses {}
dict for {check before} $slacks_before {
  set after [dict get $slacks_after $check]
  puts [format "ECO %s worst slack %.2f -> %.2f ps" $check $before $after]
  if {$after < $before - 3.0} { lappend losses "$check $before -> $after ps" }
}
puts "ECO run time [expr {[clock seconds] - $start}] s"
if {[llength $losses]} {
  file delete $lane_dir/6_eco.odb $lane_dir/6_eco.def
  error "slack lost: [join $losses {, }]"
}
