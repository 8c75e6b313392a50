# CLOCK ARRIVALS
source flow/common/lane_budgets.tcl
proc report_top_clock {tag stage} {
  set lane_latency [lindex [read_lane_clock_budget doc/specification.rst] 0]
  set lane_pins {}
  foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
      expr {[[$inst getMaster] getName] eq "trc_lane" ? [$inst getName] : [continue]} }]] {
    lappend lane_pins [get_property [get_pins $inst/clk] arrival_max_rise]
  }
  set earliest [tcl::mathfunc::min {*}$lane_pins]
  set latest [tcl::mathfunc::max {*}$lane_pins]
  set target [expr {[tcl::mathop::+ {*}$lane_pins] / [llength $lane_pins] + $lane_latency}]
  puts [format "%s %s lane clock pins %s ps" $tag $stage [join [lmap pin $lane_pins {format %.1f $pin}] " "]]
  puts [format "%s %s lane clock pins %.1f to %.1f ps, spread %.1f ps (within 20), latest %.1f ps (at most 360)" \
    $tag $stage $earliest $latest [expr {$latest - $earliest}] $latest]
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "trc_lane" || [string match ICG* [get_property [$pin instance] ref_name]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  puts [format "%s %s top registers %d: %.1f to %.1f ps, mean %.1f ps, target %.1f ps (lane budget %.1f ps)" \
    $tag $stage [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $target $lane_latency]
}

# SLACK BY CORNER
proc report_slacks {tag stage} {
  foreach scene {slow fast} {
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $scene -format end -group_path_count 1}
      set slacks [lmap {match slack} [regexp -all -inline -line {(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)} $text] {set slack}]
      if {[llength $slacks]} {
        puts [format "%s %s %s %s worst slack %.1f ps" $tag $stage $scene [expr {$side eq "max" ? "setup" : "hold"}] \
          [tcl::mathfunc::min {*}$slacks]]
      }
    }
  }
  report_tns
}

# HOLD BUFFERS
# Hold repair names its cells hold<N>; their share is held under 7% of the
# top's standard-cell area.
proc report_hold_cells {tag} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "%s hold buffers %d, %.1f um2 of %.1f um2 of cells (%.2f%%, under 7%%)" \
    $tag $hold_count $hold_area $cell_area [expr {100 * $hold_area / $cell_area}]]
}
