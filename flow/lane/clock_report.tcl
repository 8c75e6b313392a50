# CLOCK ARRIVALS
# Clock gates are no sinks and are left out.
proc late_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { error "no arrival at [get_full_name $pin]" }
  return $late
}

proc report_clock_arrivals {stage} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match fake* $cell] || [string match ICG* $cell]} continue
    lappend registers [late_arrival $pin]
  }
  foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin name] in {clk wclk rclk}} { lappend macros [late_arrival $pin] }
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set macro_mean [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}]
  puts [format "CLOCK %s registers %d: %.1f to %.1f ps, mean %.1f ps" $stage [llength $registers] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $register_mean]
  puts [format "CLOCK %s macro pins %d: %.1f to %.1f ps, mean %.1f ps, %.1f ps ahead of the registers" $stage \
    [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] $macro_mean \
    [expr {$register_mean - $macro_mean}]]
  return $register_mean
}
