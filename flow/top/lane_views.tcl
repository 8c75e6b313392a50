set lane_dir $::env(LANE_DIR)
set views $::env(LANE_VIEWS)
set corner $::env(CORNER)
set stage $::env(LANE_STAGE)
set suffix [string tolower $corner]
source $::env(LAYOUT_HOOKS)
file mkdir $views

# LIBRARIES
# The macros have a typical view only, which stands for every corner.
source flow/top/libraries.tcl
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $lane_dir/$stage.odb

# CONSTRAINTS
# The model would count the port's driving cell into every arc, so the views
# are written from a copy of the lane constraints without set_driving_cell.
set source [open constraints/trc_lane.sdc]
set copy [open $views/trc_lane_$suffix.sdc w]
foreach line [split [read $source] \n] {
  if {![string match *set_driving_cell* $line]} { puts $copy $line }
}
close $source
close $copy
read_sdc $views/trc_lane_$suffix.sdc
source $platform/setRC.tcl
# A lane with its clock tree is timed with propagated clocks, so the model
# carries the lane's own insertion delay and its clock pin sees one buffer.
# The routed lane is extracted, and writes its own views, so only its latency
# is measured here.
set tree_built [expr {$stage ne "4_place"}]
set own_views [expr {$stage ne "6_final"}]
if {$tree_built} { set_propagated_clock [all_clocks] }
if {$stage eq "6_final"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_for_timing
} else {
  estimate_parasitics -placement
}

# TIMING MODEL
if {$own_views} {
  write_timing_model -library_name trc_lane_$suffix -cell_name trc_lane $views/trc_lane_$suffix.lib
}

# ABSTRACT
# Every layer that the lane uses is blocked over its whole outline, so the top
# routes over it on M7 alone and reaches it only at its pins.
if {$own_views && $corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/trc_lane.lef
}

# MEAN REGISTER LATENCY
# Registers only: macros and clock gates are left out.
if {$tree_built && $corner eq "SS"} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {![string match fake* $master] && ![string match ICG* $master]} { lappend pins $pin }
  }
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  set listing [open $views/trc_lane_latency.txt w]
  puts $listing [format "%.1f" [expr {$total / [llength $pins]}]]
  close $listing
  puts [format "VIEWS mean register latency %.1f ps over %d registers" [expr {$total / [llength $pins]}] [llength $pins]]
}

# REFERENCE REGISTER
# The lane's port budgets count from the register whose clock arrival, midway
# between early and late, lies nearest the mean of all registers. Its early
# and late latency at this corner lets the top judge its own side of each
# lane port against those budgets.
if {$tree_built} {
  set midway {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property $pin name] ne "CLK" || [string match ICG* [get_property [$pin instance] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend midway [list [expr {($early + $late) / 2}] $early $late [get_full_name $pin]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $midway { lindex $item 0 }]] / [llength $midway]}]
  set ranked [lsort -real -index 0 [lmap item $midway { list [expr {abs([lindex $item 0] - $mean)}] {*}$item }]]
  lassign [lindex $ranked 0] gap middle early late name
  set listing [open $views/trc_lane_reference_$suffix.txt w]
  puts $listing [format "%.2f %.2f" $early $late]
  close $listing
  puts [format "VIEWS reference %s at %s: %.1f ps early, %.1f ps late, %.1f ps from the mean of %d registers" \
    $name $corner $early $late $gap [llength $midway]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts [format "VIEWS lane %.3f x %.3f um, corner %s" \
  [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}] $corner]
