# INPUTS
set corner $::env(FLAT_CORNER)
if {$corner ni {SS FF}} { error "FLAT_CORNER must be SS or FF, not $corner" }
set mode func
if {[info exists ::env(FLAT_MODE)]} { set mode $::env(FLAT_MODE) }
set inputs {}
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF} {
  set path $::env(FLAT_$name)
  if {![file isfile $path] || [file size $path] == 0} { error "FLAT_$name: no file $path" }
  dict set inputs $name $path
}

set failures {}
proc judge {name passed text} {
  puts "FLAT $::corner $name: $text"
  if {!$passed} { lappend ::failures $name }
}

# LANE BUDGET
# The lane clock-latency budget is read from the clock tree table of the
# specification: a range while it is open, then a value with its tolerance
# ("214 ps within 5 ps"). It holds the mean latency of the lane's registers.
set handle [open doc/specification.rst]
set lines [split [read $handle] \n]
close $handle
set row [lsearch -glob $lines "*the lane budget*"]
if {$row < 0} { error "no lane budget row in the specification" }
set budget_text [string trim [regsub {^\s*-\s*} [lindex $lines [expr {$row + 1}]] ""]]
if {[regexp {^(\d+(?:\.\d+)?) to (\d+(?:\.\d+)?) ps} $budget_text -> budget_low budget_high]} {
} elseif {[regexp {^(\d+(?:\.\d+)?) ps within (\d+(?:\.\d+)?) ps} $budget_text -> value tolerance]} {
  set budget_low [expr {$value - $tolerance}]
  set budget_high [expr {$value + $tolerance}]
} else {
  error "cannot read the lane budget from '$budget_text'"
}

# DESIGN
source flow/top/libraries.tcl
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog [dict get $inputs LANE_NETLIST]
read_verilog [dict get $inputs TOP_NETLIST]
link_design trc_top

proc lane_index {name} { regexp {u_lane_(\d+)$} $name -> index; return $index }
set lanes [lsort -command {apply {{a b} { expr {[lane_index $a] - [lane_index $b]} }}} \
  [lmap cell [get_cells -filter "ref_name == trc_lane" *] { get_full_name $cell }]]
if {![llength $lanes]} { error "the top netlist places no trc_lane" }
read_spef [dict get $inputs TOP_SPEF]
foreach lane $lanes {
  read_spef -path $lane [dict get $inputs LANE_SPEF]
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/trc_top.sdc
set_propagated_clock [all_clocks]
# The lane constraints give the typical-only macros 10% instead of 5%, which
# the top's constraints do not carry into the lanes.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

with_output_to_variable text { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} { error "cannot read the parasitic annotation report" }
puts "FLAT $corner inputs: [llength $lanes] lanes ([join $lanes {, }]), $mode mode, $unannotated drivers without parasitics"

# SLACK
foreach {side name} {max setup min hold} {
  with_output_to_variable text { report_worst_slack -$side -digits 2 }
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} { error "cannot read the worst $name slack from '$text'" }
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} { error "no $name path" }
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  judge $name [expr {$slack >= 0}] [format "WNS %.2f ps from %s to %s" $slack $startpoint $endpoint]
}

# CLOCK SINKS
# Every flop and SRAM clock pin, by partition: the lane instance that holds
# it, or the top. Clock gates are no sinks.
proc partition {pin} {
  set name [get_full_name $pin]
  foreach lane $::lanes {
    if {[string first "$lane/" $name] == 0} { return $lane }
  }
  return top
}
set arrival {}
proc arrival {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::arrival $name]} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} { error "no clock arrival at $name" }
    dict set ::arrival $name $value
  }
  dict get $::arrival $name
}

proc clock_pins {cell} {
  lmap pin [get_pins -of_objects $cell] {
    expr {[get_property $pin name] in {CLK clk rclk wclk} ? $pin : [continue]}
  }
}

set sinks {}
foreach clock {clk hclk} {
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell]} continue
    dict lappend sinks $clock $pin
  }
}
set known [lmap pin [dict get $sinks clk] { get_full_name $pin }]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  set pins [clock_pins $cell]
  if {![llength $pins]} { error "no clock pin on [get_full_name $cell]" }
  foreach pin $pins {
    if {[get_full_name $pin] ni $known} { dict lappend sinks clk $pin }
  }
}

# INSERTION DELAY
# Latest arrival from the die clock pin, derates included.
set insertion_limit 650
foreach clock {clk hclk} {
  if {![dict exists $sinks $clock]} { error "no sinks on $clock" }
  set latest -1
  set latest_pin ""
  foreach pin [dict get $sinks $clock] {
    if {[arrival $pin] > $latest} {
      set latest [arrival $pin]
      set latest_pin [get_full_name $pin]
    }
  }
  judge insertion_$clock [expr {$latest <= $insertion_limit}] \
    [format "%d sinks, latest %.1f ps at %s (at most %d)" [llength [dict get $sinks $clock]] $latest $latest_pin $insertion_limit]
}

# SKEW AND LATENCY IN EACH LANE
# Skew is the spread of the latest arrivals over the lane's flops and SRAM
# clock pins. Latency counts from the lane's own clock pin, and the budget,
# an SS arrival, is judged at SS alone. The lane pin carries the arrival of
# the top's leaf buffer that drives it, so the latency includes the short
# wire from that buffer.
set lane_skew_limit 60
foreach lane $lanes {
  set times {}
  foreach pin [dict get $sinks clk] {
    if {[partition $pin] eq $lane} { lappend times [arrival $pin] }
  }
  if {![llength $times]} { error "no clock sinks in $lane" }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  judge skew_$lane [expr {$latest - $earliest <= $lane_skew_limit}] \
    [format "%d sinks, %.1f to %.1f ps, skew %.1f ps (at most %d)" [llength $times] $earliest $latest \
      [expr {$latest - $earliest}] $lane_skew_limit]

  set pin_arrival [arrival [get_pins $lane/clk]]
  set registers {}
  foreach pin [dict get $sinks clk] {
    if {[partition $pin] eq $lane && [get_property $pin name] eq "CLK"} { lappend registers [arrival $pin] }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $pin_arrival}]
  set text [format "clock pin %.1f ps, latency %.1f to %.1f ps, register mean %.1f ps (budget %.1f to %.1f ps)" \
    $pin_arrival [expr {$earliest - $pin_arrival}] [expr {$latest - $pin_arrival}] $mean $budget_low $budget_high]
  if {$corner eq "SS"} {
    judge latency_$lane [expr {$mean >= $budget_low && $mean <= $budget_high}] $text
  } else {
    puts "FLAT $corner latency_$lane: $text, judged at SS alone"
  }
}

# SKEW BETWEEN PARTITIONS
# Every lane port is a register on both sides. For each data pin of each lane
# instance, the registers that launch into it and those that capture from it
# form pairs, and the pairs in different partitions count.
set partition_skew_limit 120
set pairs {}
set worst 0.0
set worst_pair ""
proc clock_pin_of {pin} {
  if {[get_property $pin is_register_clock]} { return $pin }
  set latest ""
  foreach clock_pin [clock_pins [$pin instance]] {
    if {$latest eq "" || [arrival $clock_pin] > [arrival $latest]} { set latest $clock_pin }
  }
  return $latest
}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[regexp {/(clk|scan_en|test_mode|scan_in.*|scan_out.*|lane_index.*|lane_edge.*)$} [get_full_name $pin]]} continue
    set launches {}
    foreach start [get_fanin -to $pin -startpoints_only] {
      if {[get_property $start is_register_clock]} { lappend launches $start }
    }
    set captures {}
    foreach end [get_fanout -from $pin -endpoints_only] {
      set clock_pin [clock_pin_of $end]
      if {$clock_pin ne "" && ![string match ICG* [get_property [$clock_pin instance] ref_name]]} {
        lappend captures $clock_pin
      }
    }
    foreach launch $launches {
      foreach capture $captures {
        if {[partition $launch] eq [partition $capture]} continue
        set key "[get_full_name $launch] [get_full_name $capture]"
        if {[dict exists $pairs $key]} continue
        set skew [expr {[arrival $capture] - [arrival $launch]}]
        dict set pairs $key $skew
        if {abs($skew) > abs($worst)} {
          set worst $skew
          set worst_pair "[get_full_name $launch] ([partition $launch]) to [get_full_name $capture] ([partition $capture])"
        }
      }
    }
  }
}
if {![dict size $pairs]} { error "no register pairs across partitions" }
judge partition_skew [expr {abs($worst) <= $partition_skew_limit}] \
  [format "%d register pairs, worst %.1f ps from %s (at most %d)" [dict size $pairs] $worst $worst_pair $partition_skew_limit]

# VERDICT
if {[llength $failures]} {
  puts "FLAT TIMING FAIL $corner: [join $failures {, }]"
  exit 1
}
puts "FLAT TIMING PASS $corner"
