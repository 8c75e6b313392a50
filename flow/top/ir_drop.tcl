set top_dir $::env(TOP_DIR)

# TYPICAL CORNER
set corner TT
source flow/top/libraries.tcl
read_liberty $::env(LANE_VIEWS)/trc_lane_tt.lib
read_db $top_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/trc_top.sdc
set_propagated_clock [all_clocks]
read_spef $top_dir/6_final.spef
set_power_activity -input -activity 0.2

# SUPPLY AND LAYERS
# The platform gives M8 and M9 no resistance, which stops the analysis, so
# they take the values of the extraction rules.
set supply 0.7
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# LANE POWER
set handle [open $::env(LANE_POWER)]
set lane_mw [string trim [read $handle]]
close $handle
foreach lane [get_cells -hier -filter "ref_name == trc_lane" *] {
  set_pdnsim_inst_power -inst [get_full_name $lane] -power [expr {$lane_mw / 1000.0}]
}

# BUMP FEED POINTS
# The grid script lists the points under each bump pad on the M9 straps.
set handle [open $top_dir/power_sources.toml]
set table [read $handle]
close $handle
set limit [expr {0.02 * $supply}]
foreach net {VDD VSS} {
  set start [string first "sources.$net = \[" $table]
  set end [string first "\n\]" $table $start]
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [string range $table $start $end]]
  set sources $top_dir/ir_$net.vsrc
  set handle [open $sources w]
  foreach {match x y} $points {
    puts $handle [format "%s, %s, 1.6, %.3f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $handle
  analyze_power_grid -net $net -vsrc $sources -voltage_file $top_dir/ir_$net.csv
  puts [format "IR %s %d feed points" $net [llength [lmap {m x y} $points {set x}]]]
}

# WORST DROP
# The voltage file lists every instance pin on the net with its place.
foreach net {VDD VSS} {
  set handle [open $top_dir/ir_$net.csv]
  gets $handle
  set worst 0.0
  set place {}
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] < 4} continue
    lassign [lrange $fields end-2 end] x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place [list [lindex $fields 0] $x $y]
    }
  }
  close $handle
  puts [format "IR %s worst drop %.2f mV (%.2f%% of %.2f V, limit 2.0%%) at %s" \
    $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply $place]
}
