# FACING HALO PINS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A pin whose height is still taken by an east pin not yet moved lands on
# the next track, so offset pins are moved again once the others are in place.
proc facing_pin {bterm} {
  regexp {^east_(in|out)_(.*)$} [$bterm getName] -> direction field
  set facing [$::block findBTerm [expr {$direction eq "out" ? "west_in_$field" : "west_out_$field"}]]
  if {$facing eq "NULL"} { error "halo pin [$bterm getName] has no facing west pin" }
  return $facing
}
set east_pins [lmap bterm [$block getBTerms] { expr {[regexp {^east_(in|out)_} [$bterm getName]] ? $bterm : [continue]} }]
set moved 0
set pending $east_pins
for {set pass 1} {$pass <= 3 && [llength $pending]} {incr pass} {
  foreach bterm $pending {
    set box [[lindex [[facing_pin $bterm] getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name [$bterm getName] -layer M4 -location [list [expr {[[$block getDieArea] xMax] / double($dbu)}] $y] -force_to_die_boundary
    incr moved
  }
  set pending [lmap bterm $east_pins {
    expr {[[[lindex [$bterm getBPins] 0] getBBox] yMin] != [[[lindex [[facing_pin $bterm] getBPins] 0] getBBox] yMin] ? $bterm : [continue]}
  }]
}

# CHECK
set jog 0
foreach bterm $east_pins {
  set east [[lindex [$bterm getBPins] 0] getBBox]
  set west [[lindex [[facing_pin $bterm] getBPins] 0] getBBox]
  set jog [expr {max($jog, abs([$east yMin] - [$west yMin]))}]
}
puts [format "PINS %d east halo pins facing their west pins in %d moves, largest offset %.3f um" \
  [llength $east_pins] $moved [expr {$jog / double($dbu)}]]
if {$jog > 0} { error "halo pins left offset from their facing pins" }
