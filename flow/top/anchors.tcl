# LANE PORT REGISTERS
# A chain of registers costs the same wire wherever its middle stages sit, so
# the placer left far lanes' hop registers up to 600 um from their pins.
# Each one is held over its lane for both global placements.
set anchor_rows 12
set lanes_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set lanes_top [expr {max($lanes_top, [[$inst getBBox] yMax])}] }
}
set strip_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $lanes_top} { lappend strip_rows $row }
}
set strip_rows [lrange [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} $strip_rows] 0 [expr {$anchor_rows - 1}]]
if {[llength $strip_rows] < $anchor_rows} { error "the strip has fewer than $anchor_rows rows" }
set site [[[lindex $strip_rows 0] getSite] getWidth]

# Registers on a net, and behind the buffers and inverters on it (the scan
# flops drive QN through an inverter), with the buffers and inverters that
# lead to them.
proc net_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isFixed]} continue
    if {[regexp {^(SDF|DFF)} $master]} {
      if {[[$iterm getMTerm] getName] in {D Q QN}} { lappend found $inst }
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
      set far [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "Y" : "A"}]]
      if {$far ne "NULL" && [$far getNet] ne "NULL" && [$far getNet] ne $net} {
        set behind [net_registers [$far getNet] [expr {$depth - 1}]]
        if {[llength $behind]} { lappend found $inst {*}$behind }
      }
    }
  }
  return $found
}

set pin_xs {}
foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} continue
  set north [[$lane getBBox] yMax]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] in {clk scan_en}} continue
    set box [$iterm getBBox]
    if {[$box yMax] < $north} continue
    foreach inst [lsort -unique [net_registers $net 2]] {
      dict lappend pin_xs $inst [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
if {![dict size $pin_xs]} { error "no register meets a lane's north pin" }

# Registers go west to east into the row whose free edge lies nearest their
# mean pin x, so that they neither overlap nor stray.
set anchors {}
dict for {inst xs} $pin_xs {
  lappend anchors [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $inst]
}
set free_edge [lrepeat $anchor_rows 0]
set farthest 0
foreach entry [lsort -real -index 0 $anchors] {
  lassign $entry wanted inst
  set width [[$inst getMaster] getWidth]
  set best ""
  for {set index 0} {$index < $anchor_rows} {incr index} {
    set row [lindex $strip_rows $index]
    set origin [[$row getBBox] xMin]
    set x [expr {max(int($wanted - $width / 2), [lindex $free_edge $index])}]
    set x [expr {$origin + $site * int(ceil(double($x - $origin) / $site))}]
    set cost [expr {abs($x + $width / 2 - $wanted) + $index * $site}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $index] }
  }
  lassign $best cost x index
  set row [lindex $strip_rows $index]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lset free_edge $index [expr {$x + $width}]
  set farthest [expr {max($farthest, abs($x + $width / 2 - $wanted))}]
}
set anchored [dict keys $pin_xs]
puts [format "PLACE %d lane port registers, buffers and inverters held over their lane pins, farthest %.2f um off" \
  [llength $anchored] [expr {$farthest / double($dbu)}]]
