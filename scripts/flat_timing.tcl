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
set lane_count $::env(NUM_LANES)

set failures {}
proc judge {name passed text} {
  puts "FLAT $::corner $name: $text"
  if {!$passed} { lappend ::failures $name }
}

# LANE BUDGET
source flow/common/lane_budgets.tcl
lassign [read_lane_clock_budget doc/specification.rst] budget_value budget_tolerance
set budget_low [expr {$budget_value - $budget_tolerance}]
set budget_high [expr {$budget_value + $budget_tolerance}]

# LANE PORT BUDGETS
set lane_sdc constraints/trc_lane.sdc
if {[info exists ::env(FLAT_LANE_SDC)]} { set lane_sdc $::env(FLAT_LANE_SDC) }
if {![file isfile $lane_sdc]} { error "FLAT_LANE_SDC: no file $lane_sdc" }
set budgets [read_lane_budgets $lane_sdc]

# DESIGN
source flow/top/libraries.tcl
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog [dict get $inputs LANE_NETLIST]
read_verilog [dict get $inputs TOP_NETLIST]
link_design trc_top

set lanes {}
foreach cell [get_cells -filter "ref_name == trc_lane" *] {
  regexp {u_lane_(\d+)$} [get_full_name $cell] -> index
  lappend lanes [list $index [get_full_name $cell]]
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]
if {[llength $lanes] != $lane_count} { error "the top netlist places [llength $lanes] trc_lane, not $lane_count" }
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
set lane_clock {}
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
  dict set lane_clock $lane [dict create skew [expr {$latest - $earliest}] insertion $latest \
    first [expr {$earliest - $pin_arrival}] last [expr {$latest - $pin_arrival}] mean $mean]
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
    if {[regexp {/(clk|scan_en|scan_in.*|scan_out.*|lane_edge.*)$} [get_full_name $pin]]} continue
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

# LANE INSTANCES
# Worst slacks at this corner of the paths that end inside each instance,
# and of those that leave it through its output pins.
proc worst_path {side args} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] 0]
  if {$path eq ""} { error "no $side path $args" }
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} { error "no slack on the $side path $args" }
  return $slack
}

foreach lane $lanes {
  set cells [get_cells $lane/*]
  set outputs [get_pins -filter "direction == output" $lane/*]
  if {![llength $cells] || ![llength $outputs]} { error "no cells or output pins in $lane" }
  foreach side {max min} {
    dict set lane_slack $lane $side inside [worst_path $side -to $cells]
    dict set lane_slack $lane $side leaving [worst_path $side -from $cells -through $outputs]
  }
  set latest -1
  foreach pin [dict get $sinks clk] {
    if {[partition $pin] eq $lane && [arrival $pin] > $latest} {
      set latest [arrival $pin]
      set latest_pin [get_full_name $pin]
    }
  }
  puts [format "FLAT %s lane %s: setup %.2f ps ending inside, %.2f ps leaving; hold %.2f ps ending inside, %.2f ps leaving; latest clock arrival %.1f ps at %s" \
    $corner $lane {*}[dict values [dict get $lane_slack $lane max]] {*}[dict values [dict get $lane_slack $lane min]] $latest $latest_pin]
}

set row "FLAT $corner table: %-20s %6s %9s %15s %6s %7s %7s"
puts [format $row instance skew insertion "latency range" mean setup hold]
foreach lane $lanes {
  set clock [dict get $lane_clock $lane]
  set setup [tcl::mathfunc::min {*}[dict values [dict get $lane_slack $lane max]]]
  set hold [tcl::mathfunc::min {*}[dict values [dict get $lane_slack $lane min]]]
  puts [format $row $lane [format %.1f [dict get $clock skew]] [format %.1f [dict get $clock insertion]] \
    [format "%.1f to %.1f" [dict get $clock first] [dict get $clock last]] [format %.1f [dict get $clock mean]] \
    [format %.2f $setup] [format %.2f $hold]]
}

# REFERENCE REGISTERS
# The register that the lane's own at_mean_arrival picks: of its flops, the
# one whose clock arrival, midway between early and late, is nearest the
# mean. Macros are left out, as in the lane.
proc timed {pin property} {
  set value [get_property $pin $property]
  if {$value in {INF -INF ""}} { return "" }
  if {![string is double -strict $value]} { error "cannot read $property of [get_full_name $pin]: '$value'" }
  return $value
}

foreach lane $lanes {
  set midway {}
  foreach pin [dict get $sinks clk] {
    if {[partition $pin] ne $lane || [get_property $pin name] ne "CLK"} continue
    set early [timed $pin arrival_min_rise]
    if {$early eq ""} { error "no early clock arrival at [get_full_name $pin]" }
    lappend midway [list [get_full_name $pin] [expr {($early + [arrival $pin]) / 2}]]
  }
  if {![llength $midway]} { error "no registers in $lane" }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $midway { lindex $item 1 }]] / [llength $midway]}]
  set ranked [lmap item $midway { list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0] }]
  set name [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  set pin [get_pins $name]
  dict set reference $lane [dict create pin $name early [timed $pin arrival_min_rise] late [arrival $pin]]
  puts [format "FLAT %s reference %s: %s, clock %.1f ps early and %.1f ps late, %.1f ps from the mean of %d registers" \
    $corner $lane $name [dict get $reference $lane early] [dict get $reference $lane late] \
    [expr {abs([dict get $reference $lane early] / 2 + [dict get $reference $lane late] / 2 - $mean)}] [llength $midway]]
}

# PORT MARGINS
# A hierarchical pin carries the arrival of the cell that drives it, so the
# wire from that cell to the pin counts on the far side.
set margin_limit 20
set period [get_property [get_clocks clk] period]
if {![string is double -strict $period]} { error "no period on clk" }
foreach {side name sign} {max setup - min hold {}} {
  with_output_to_variable text { report_checks -path_delay $side -to [get_clocks clk] -format full_clock_expanded }
  if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value]} { error "cannot read the $name uncertainty of clk" }
  set uncertainty($name) [expr "${sign}$value"]
}
if {$corner eq "SS"} {
  set side max
  set check setup
} else {
  set side min
  set check hold
}

# Inputs take the data arrival, outputs the required time, each transition
# apart. A pin without one is checked to be tied or unloaded.
proc port_figure {pin direction side} {
  set found {}
  foreach edge {rise fall} {
    set arrival [timed $pin arrival_${side}_$edge]
    if {$direction eq "input"} {
      if {$arrival ne ""} { lappend found $arrival }
      continue
    }
    set slack [timed $pin slack_${side}_$edge]
    if {$arrival ne "" && $slack ne ""} {
      lappend found [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    }
  }
  if {[llength $found]} {
    return [expr {$side eq "max" ^ $direction eq "output" ? [tcl::mathfunc::max {*}$found] : [tcl::mathfunc::min {*}$found]}]
  }
  set name [get_full_name $pin]
  if {$direction eq "input"} {
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      if {[get_property $start is_register_clock] || [get_property $start is_port]} {
        error "$name is reached from [get_full_name $start] but has no $side arrival"
      }
    }
  } elseif {[llength [get_fanout -from $pin -flat -endpoints_only]]} {
    error "$name has loads but no $side required time"
  }
  return ""
}

foreach lane $lanes {
  set grouped {}
  set early [dict get $reference $lane early]
  set late [dict get $reference $lane late]
  dict for {group budget} $budgets {
    set direction [dict get $budget direction]
    set pins {}
    foreach pattern [dict get $budget patterns] {
      set found [get_pins $lane/$pattern]
      if {![llength $found]} { error "no pin $lane/$pattern for $group" }
      lappend pins {*}$found
    }

    set worst ""
    set open 0
    set other_mode 0
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[get_property $pin direction] ne $direction} { error "$name is no $direction, as $group needs" }
      if {[dict exists $grouped $name]} { error "$name is in both [dict get $grouped $name] and $group" }
      dict set grouped $name $group
      # Scan ports carry data in shift mode alone, and scan_en holds every
      # other port's data path in that mode. Setup in shift mode has the
      # 10 ns period and is left to the flat slack, so the scan ports are
      # judged on hold alone. The top gates the scan outputs with scan_en,
      # so they are judged in shift mode only, the scan inputs in both.
      set scan_pin [regexp {/scan_(in|out)} $name]
      set scan_output [regexp {/scan_out} $name]
      if {($mode eq "shift" && !$scan_pin) || ($scan_pin && $side eq "max") || ($mode eq "func" && $scan_output)} {
        incr other_mode
        continue
      }
      set figure [port_figure $pin $direction $side]
      if {$figure eq ""} {
        incr open
        continue
      }
      switch $direction,$side {
        input,max { set delay [expr {$figure - $late}] }
        input,min { set delay [expr {$figure - $early}] }
        output,max { set delay [expr {$period - $uncertainty(setup) + $late - $figure}] }
        output,min { set delay [expr {$early + $uncertainty(hold) - $figure}] }
      }
      if {$worst eq "" || ($side eq "max" ? $delay > $worst : $delay < $worst)} {
        set worst $delay
        set worst_pin $name
      }
    }
    if {$worst eq "" && $other_mode == [llength $pins]} {
      puts "FLAT $corner port_margin $lane $group: $check not judged in $mode mode"
      continue
    }
    if {$worst eq ""} { error "no timed pin in $lane for $group" }

    set budget_value [dict get $budget $side]
    set margin [expr {$side eq "max" ? $budget_value - $worst : $worst - $budget_value}]
    set untimed [expr {$open ? " ($open tied or unloaded)" : ""}]
    if {$other_mode} { append untimed " ($other_mode judged in the other mode)" }
    judge "port_margin $lane $group" [expr {$margin >= $margin_limit}] \
      [format "%s, %d %ss%s, worst %.1f ps at %s against -%s %.0f ps, margin %.1f ps (at least %d)" \
        $check [llength $pins] $direction $untimed $worst $worst_pin $side $budget_value $margin $margin_limit]
  }

  foreach pin [get_pins $lane/*] {
    set name [get_full_name $pin]
    if {[dict exists $grouped $name] || $name eq "$lane/clk"} continue
    foreach edge {rise fall} {
      if {[timed $pin arrival_${side}_$edge] ne ""} { error "$name carries data but no lane budget" }
    }
  }
}

# PORT REGISTERS
# The registers behind the top's clocked ports, whose clock arrival the
# sensor interface, the defect reporter and the fabric must be clocked in
# step with, since the port budgets count from the mean arrival.
foreach {group patterns} {
  stream {s_axis_*}
  defect {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tready}
  ahb {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}
} {
  set clock_pins {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      foreach end [get_fanout -from $port -flat -endpoints_only] {
        set clock_pin [clock_pin_of $end]
        if {$clock_pin ne ""} { dict set clock_pins [get_full_name $clock_pin] $clock_pin }
      }
    } else {
      foreach start [get_fanin -to $port -flat -startpoints_only] {
        if {[get_property $start is_register_clock]} { dict set clock_pins [get_full_name $start] $start }
      }
    }
  }
  if {![dict size $clock_pins]} { error "no register behind the $group ports" }
  set times [lmap pin [dict values $clock_pins] { arrival $pin }]
  puts [format "FLAT %s port_registers %s: %d registers, clock %.1f to %.1f ps, mean %.1f ps" $corner $group \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# WORST PATHS
foreach {side name} {max setup min hold} {
  set paths [lrange [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 10 -endpoint_path_count 1] 0 9]
  if {[llength $paths] < 10} { error "only [llength $paths] $name paths" }
  set rank 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} { error "no slack on a $name path" }
    puts [format "FLAT %s %s path %d: %.2f ps at %s from %s" $corner $name [incr rank] $slack \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}

# VERDICT
# A miss passes as open only under a row of signoff/pending whose key is the
# check's name after "flat_", with the lane left out of a port margin
# ("flat_port_margin_north_outputs").
set pending {}
set pending_file signoff/pending
if {[info exists ::env(FLAT_PENDING)]} { set pending_file $::env(FLAT_PENDING) }
set handle [open $pending_file]
foreach line [split [read $handle] \n] {
  set key [lindex [split [string trim $line]] 0]
  if {[string match flat_* $key]} { dict set pending $key 1 }
}
close $handle
set open {}
set failed {}
foreach name $failures {
  if {[regexp {^port_margin \S+ (.+)$} $name -> group]} {
    set key flat_port_margin_[regsub -all {[^A-Za-z0-9_]} $group ""]
  } else {
    set key flat_[regsub -all {[^A-Za-z0-9_]} $name _]
  }
  if {[dict exists $pending $key]} { lappend open "$name ($key)" } else { lappend failed $name }
}
if {[llength $failed]} {
  puts "FLAT TIMING FAIL $corner: [join $failed {, }]"
  exit 1
}
if {[llength $open]} {
  puts "FLAT TIMING OPEN $corner: [join $open {, }]"
} else {
  puts "FLAT TIMING PASS $corner"
}
