set top_dir $::env(TOP_DIR)
read_db $top_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }
set die_width [microns [[$block getDieArea] dx]]
set die_height [microns [[$block getDieArea] dy]]
set core_left [microns [[$block getCoreArea] xMin]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# BUMP ARRAY
# The array stands 4 um north of centre, so that the VDD row nearest the
# strip lies 14 um under it instead of 18 um. Centred, the strip's cells
# dropped 2.03% on VDD.
set bump_pitch 40.0
set pad 16.0
set half [expr {$bump_pitch / 2}]
set columns [expr {int(floor(($die_width - $pad) / $half)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $half)) + 1}]
set first_x [expr {0.08 * round(($die_width - ($columns - 1) * $half) / 2 / 0.08)}]
set north_shift 4.0
set first_y [expr {0.08 * round((($die_height - ($rows - 1) * $half) / 2 + $north_shift) / 0.08)}]
if {$first_y + ($rows - 1) * $half + $pad / 2 > $die_height} { error "the bump rows leave the die" }
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column [expr {$row % 2}]} {$column < $columns} {incr column 2} {
    set net [expr {$row % 2 ? "VSS" : "VDD"}]
    lappend bumps $net [expr {$first_x + $column * $half}] [expr {$first_y + $row * $half}]
  }
}
puts [format "GRID bumps %d VDD and %d VSS, %d columns by %d rows at %.0f um, first at %.2f %.2f um" \
  [llength [lsearch -all [lmap {net x y} $bumps {set net}] VDD]] \
  [llength [lsearch -all [lmap {net x y} $bumps {set net}] VSS]] $columns $rows $half $first_x $first_y]

# CORE GRID
# Rails in the strip, M7 straps across the whole die for the lanes' M6 pins and
# the strip's rails, and an M8/M9 mesh under the bumps. M8 straps are 2.0 um
# wide, the most that M8 allows, 1.0 um apart, and M9 straps 3.0 um wide. The
# M8 offset puts a VSS strap over the strip's lowest rows and a VDD strap over
# its highest.
#
# Most of the strip's drop lies along its rails, midway between M7 straps of
# a net, and grows with the square of their pitch: 2.00% at 10.8 um and 1.27%
# at 7.2 um. Every M7 strap also puts a column of via landings across the
# strip's M6 tracks, which the clock trunk must jog around, and at 7.2 um the
# lane clock pins spread 24 ps. The pitch is 9.6 um.
#
# M9 straps alternate every 4 um, so a pad centred on a strap of the other net
# covers two straps of its own. The M9 offset puts that alternation under the
# bump columns.
set m9_width 3.0
set m9_pitch 8.0
set m9_offset [expr {fmod($first_x - $m9_pitch / 2 - $core_left, $m9_pitch)}]
if {$m9_offset < 0} { set m9_offset [expr {$m9_offset + $m9_pitch}] }
define_pdn_grid -name top
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.256 -pitch 9.6 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 5.5
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
# Default V6 cuts in the stack stand 34 nm apart, and the deck wants 45 nm.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# Default M8-M9 via arrays break the spacing of the written layout.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# The lanes' M6 straps are their supply pins. The top's M7 straps cross them
# and drop onto them, with the same V6 pitch as in the strip.
define_pdn_grid -name lanes -macro -cells trc_lane
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# FEED POINTS
# Each bump is a set of feed points on the M9 straps of its own net that lie
# wholly under its pad: one at the pad's centre line and one 6 um to either
# side, where the strap reaches that far.
proc m9_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {[$box yMin] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
    }
  }
  lsort -real -index 0 -unique $straps
}
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
set sources {VDD {} VSS {}}
foreach {net x y} $bumps {
  set under [lmap strap [dict get $straps $net] {
    expr {abs([lindex $strap 0] - $x) <= $pad / 2 - $m9_width / 2 ? $strap : [continue]}
  }]
  if {[llength $under] < 2} {
    error [format "%s pad at %.2f %.2f covers %d M9 straps of its net" $net $x $y [llength $under]]
  }
  foreach strap $under {
    lassign $strap centre bottom top
    set points 0
    foreach offset {-6.0 0.0 6.0} {
      set point_y [expr {$y + $offset}]
      if {$point_y < $bottom || $point_y > $top} continue
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre $point_y]
      incr points
    }
    if {!$points} { error [format "%s pad at %.2f %.2f is off its M9 strap" $net $x $y] }
  }
}
puts [format "GRID M9 straps %d VDD and %d VSS, %d VDD and %d VSS feed points" \
  [llength [dict get $straps VDD]] [llength [dict get $straps VSS]] \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]

# SIGN-OFF SOURCES
# The feed points replace the [power] table at the end of the sign-off
# configuration, so that the IR check reads the bumps of this grid.
set table "\[power\]\n"
foreach net {VDD VSS} {
  append table "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]\n"
}
set listing [open $top_dir/power_sources.toml w]
puts -nonewline $listing $table
close $listing
if {[info exists ::env(POWER_TOML)] && $::env(POWER_TOML) ne ""} {
  set handle [open $::env(POWER_TOML)]
  set text [read $handle]
  close $handle
  set start [string first "\n\[power\]\n" $text]
  if {$start < 0} { error "$::env(POWER_TOML) has no \[power\] table" }
  set handle [open $::env(POWER_TOML) w]
  puts -nonewline $handle "[string range $text 0 $start]$table"
  close $handle
}

write_db $top_dir/2_grid.odb
write_def $top_dir/2_grid.def
