# LANE CLOCK PINS
set lanes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "trc_lane" && [regexp {u_lane_(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
# Trunk buffers are SLVT BUFx16f at most 120 um apart. On the global routes
# that trunk reached the lanes 30 to 50 ps sooner than LVT BUFx12f at 170 um.
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
proc arrival {pin} { get_property $pin arrival_max_rise }
proc lane_arrival {lane} { arrival [sta::db_to_sta_pin [[dict get $::lanes $lane] findITerm clk]] }
proc lane_arrivals {} { lmap lane [lsort -integer [dict keys $::lanes]] { lane_arrival $lane } }

# LEG PADDING
# Legs under a branch with one lane load their driver less, and routes around
# crowded places lengthen others, so lanes arrive apart. Each early lane's
# leaf buffer is weakened, and a delay buffer put ahead of the lane's clock
# pin where that is not enough, until the lane arrives within 3 ps of the
# latest one. The estimate follows the stage: placement or global routes.
set leaf_masters {}
foreach flavour {SL L R} {
  foreach size {16f 12f 10 8 6f 5 4f 4 3 2} {
    set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour]
    if {$master ne "NULL"} { lappend leaf_masters $master }
  }
}
proc pad_legs {tag wires} {
  estimate_parasitics $wires
  set latest [tcl::mathfunc::max {*}[lane_arrivals]]
  foreach lane [lsort -integer [dict keys $::lanes]] {
    set leaf [[ord::get_db_block] findInst clock_leaf_$lane]
    $leaf setDoNotTouch 0
    set delays 0
    while {[lane_arrival $lane] < $latest - 3 && $delays <= 3} {
      set best [$leaf getMaster]
      set best_gap inf
      foreach master $::leaf_masters {
        $leaf swapMaster $master
        estimate_parasitics $wires
        set gap [expr {abs($latest - [lane_arrival $lane])}]
        if {$gap < $best_gap} { set best $master; set best_gap $gap }
      }
      $leaf swapMaster $best
      estimate_parasitics $wires
      if {[lane_arrival $lane] >= $latest - 3} break
      $leaf swapMaster $::trunk_master
      set pin [[dict get $::lanes $lane] getName]/clk
      insert_buffer -load_pins [list [get_pins $pin]] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name clock_pad_${lane} -net_name clock_pad_${lane}
      foreach inst [get_cells clock_pad_${lane}*] { [sta::sta_to_db_inst $inst] setDoNotTouch 1 }
      incr delays
      estimate_parasitics $wires
    }
    $leaf setDoNotTouch 1
    puts [format "%s leg %d: leaf %s, %d delay buffers, %.1f ps against %.1f ps" \
      $tag $lane [[$leaf getMaster] getName] $delays [lane_arrival $lane] $latest]
  }
}

# TAP DELAYS
# The top's registers are held to the lanes' mean pin arrival plus the lane
# budget, the mean register latency that every lane instance must hold. A tap
# whose registers come early gets small delay buffers ahead of it until their
# mean arrival lies within 6 ps of that target.
source flow/common/lane_budgets.tcl
set lane_latency [lindex [read_lane_clock_budget doc/specification.rst] 0]
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc tap_registers {net} {
  set found {}
  set frontier [list $net]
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
proc tap_target {} {
  set pins [lane_arrivals]
  expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + $::lane_latency}
}
proc delay_tap {tap tap_inst wires} {
  set registers [tap_registers [[$tap_inst findITerm Y] getNet]]
  if {![llength $registers]} { return [list 0 0 0] }
  set tap_input [$tap_inst findITerm A]
  set target [tap_target]
  set added 0
  $tap_inst setDoNotTouch 0
  while {[mean_arrival $registers] < $target - 6.0 && $added < 40} {
    lassign [$tap_inst getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -load_pins [list [sta::db_to_sta_pin $tap_input]] -buffer_cell BUFx2_ASAP7_75t_SL \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_${tap}_delay -net_name clock_${tap}_delayed
    foreach inst [get_cells clock_${tap}_delay*] { [sta::sta_to_db_inst $inst] setDoNotTouch 1 }
    incr added
    estimate_parasitics $wires
  }
  $tap_inst setDoNotTouch 1
  list [llength $registers] $added [mean_arrival $registers]
}
proc delay_taps {tag wires} {
  estimate_parasitics $wires
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_(tap|gate_tap)_(\d+)$} [$inst getName] -> kind lane]} continue
    set tap [expr {$kind eq "tap" ? "register" : "gate"}]_$lane
    lassign [delay_tap $tap $inst $wires] count added mean
    puts [format "%s tap %s: %d registers, %d delay buffers, mean arrival %.1f ps against %.1f ps" \
      $tag $tap $count $added $mean [tap_target]]
  }
}
