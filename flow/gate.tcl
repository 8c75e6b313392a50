set level $::env(GATE_LEVEL)
set dir $::env(GATE_DIR)
set mode $::env(SIGNOFF_MODE)
source $::env(LAYOUT_HOOKS)
source $::env(GATE_FLOW)/corners.tcl
read_db $dir/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Each result is one GATE: line, a finding or a pass, under the key that the
# sign-off checks use for the same fault.
proc gate {key failed text} {
  puts "GATE: [expr {$failed ? "finding" : "ok"}] $::level:$key $text"
}
proc counted {items text} {
  set line "[llength $items] $text"
  if {[llength $items]} { append line ": [join [lrange $items 0 4] {, }]" }
  if {[llength $items] > 5} { append line " and [expr {[llength $items] - 5}] more" }
  return $line
}

# PARASITICS
# Read ahead of the constraints, so that the port budgets count from the
# register nearest the extracted mean arrival, as sign-off takes it.
read_spef -corner slow $dir/6_final.spef
read_spef -corner fast $dir/6_final.spef

# CONSTRAINTS
# A line whose objects match nothing leaves only the timer's warning, so the
# not-found warnings are let through and the read is logged on its own.
unsuppress_msg {349 351 353 361 363 366}
set sdc_log $dir/gate_${mode}_sdc.log
file delete $sdc_log
set ::clock_tree_built 1
log_begin $sdc_log
read_sdc constraints/$level.sdc
log_end
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set handle [open $sdc_log]
set unmatched [regexp -all -inline -line {^\[WARNING [A-Z]+-\d+\] .*? not found\M} [read $handle]]
close $handle
gate sdc:read/$mode [llength $unmatched] [counted $unmatched "SDC objects match nothing"]

# UNCONSTRAINED ENDPOINTS
# Both the setup check and the timer's unconstrained group are read. A port
# or cell output that drives nothing, a macro clock pin, whose checks sit at
# its data pins, and a pin that is bounded for setup with its hold cut by an
# exception are shown but not counted.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set listed [lmap line [split $text "\n"] { expr {[regexp {^  (\S+)$} $line -> name] ? $name : [continue]} }]
with_output_to_variable text {
  report_checks -unconstrained -path_delay max -format end -group_path_count 1000000 -path_group unconstrained
}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+) \([^)]*\)\s+INF\M} $line -> name]} { lappend listed $name }
}
set unconstrained {}
set idle {}
set bounded {}
set clock_pins {}
set held {}
foreach name [lsort -unique $listed] {
  set bterm [$block findBTerm $name]
  set iterm [expr {$bterm eq "NULL" ? [$block findITerm $name] : "NULL"}]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend idle $name
    continue
  }
  if {$iterm ne "NULL" && [$iterm isOutputSignal] && ([$iterm getNet] eq "NULL"
      || [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] == 1)} {
    lappend idle $name
    continue
  }
  set object [expr {$bterm ne "NULL" ? [get_ports $name] : [get_pins $name]}]
  if {$bterm eq "NULL" && [get_property $object is_clock]} {
    lappend clock_pins $name
    continue
  }
  # A cell input whose cell drives only constants in this mode, such as a
  # scan output gate with scan_en held at 0, ends its path by case analysis.
  if {$bterm eq "NULL"} {
    set outputs [get_pins -of_objects [get_cells -of_objects $object] -filter "direction == output"]
    set values [lmap pin $outputs { sta::pin_sim_logic_value $pin }]
    if {[llength $values] && [lsearch -not -regexp $values {^[01]$}] < 0} {
      lappend held $name
      continue
    }
  }
  with_output_to_variable text { report_checks -to $object -path_delay max -format end }
  if {[regexp {\-?\d+\.\d+ \((?:MET|VIOLATED)\)} $text]} {
    lappend bounded $name
  } else {
    lappend unconstrained $name
  }
}
gate constrained:endpoints/$mode [llength $unconstrained] [counted $unconstrained "endpoints unconstrained"]
if {[llength $idle]} { puts "GATE: note [counted $idle "ports and cell outputs drive nothing"]" }
if {[llength $clock_pins]} { puts "GATE: note [counted $clock_pins "clock pins end a clock path"]" }
if {[llength $bounded]} { puts "GATE: note [counted $bounded "endpoints bounded for setup, hold cut"]" }
if {[llength $held]} { puts "GATE: note [counted $held "endpoints of cells held constant by case analysis"]" }

# SLACK
# Setup and hold at SS and FF on the extracted wires.
foreach {scene corner} {slow SS fast FF} {
  foreach {side check} {max setup min hold} {
    set slack [worst_slack -$side -scene $scene]
    if {abs($slack) > 1e20} {
      gate slack:$check/$mode/$corner 1 "no $check path timed at $corner"
      continue
    }
    gate slack:$check/$mode/$corner [expr {$slack < 0}] [format "worst %s slack %.1f ps at %s" $check $slack $corner]
  }
}

# PLACEMENT
set legal [expr {![catch {check_placement -verbose -report_file_name $dir/gate_${mode}_placement.rpt}]}]
gate placement:legal [expr {!$legal}] [expr {$legal ? "placement is legal" : "placement check failed, see gate_${mode}_placement.rpt"}]

# MACROS
# Every macro must be placed, on the manufacturing grid, inside the core and
# clear of every other macro.
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set unplaced {}
set off_grid {}
set outside {}
set overlaps {}
foreach inst $macros {
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend unplaced [$inst getName] }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend off_grid [$inst getName] }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $first] getName] and [[lindex $macros $second] getName]"
    }
  }
}
gate macros:placed [llength $unplaced] [counted $unplaced "of [llength $macros] macros unplaced"]
gate macros:on_grid [llength $off_grid] [counted $off_grid "macros off the [format %.3f [expr {double($grid) / $dbu}]] um grid"]
gate macros:inside [llength $outside] [counted $outside "macros outside the core"]
gate macros:overlap [llength $overlaps] [counted $overlaps "macro overlaps"]

# SUPPLY PINS
# Every power pin must sit on a power net and every ground pin on a ground net.
set supply_pins 0
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
gate grid:pins [llength $loose] [counted $loose "of $supply_pins supply pins on no net of their kind"]

# ROUTED NETS
# A signal net with two pins or more needs a wire. The router's own wiring
# check then finds pins that a wire does not reach, and broken wires.
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  incr signal_nets
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
gate routing:opens [llength $unrouted] [counted $unrouted "of $signal_nets signal nets have no wire"]
set wiring_faults [wiring_faults]
gate routing:opens [expr {$wiring_faults > 0}] "$wiring_faults faults in the router's wiring check"

# ROUTER MARKERS
# The markers of the last detailed route, counted by rule and layer.
set handle [open $::env(GATE_DRC)]
set markers {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^violation type: (.*)$} $line -> rule]} { set rule [string map {" " _} [string trim $rule]] }
  if {[regexp {on Layer (\S+)} $line -> layer]} { dict incr markers rules/$rule/$layer }
}
close $handle
dict for {key count} $markers { gate routing:$key 1 "$count router markers in [file tail $::env(GATE_DRC)]" }
if {![dict size $markers]} { gate routing:rules 0 "0 router markers in [file tail $::env(GATE_DRC)]" }

puts "GATE: end $level $mode"
