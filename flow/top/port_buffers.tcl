# PORT BUFFER PLACEMENT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set lanes_bottom [$die yMax]
set lanes_top [$die yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set lanes_bottom [expr {min($lanes_bottom, [[$inst getBBox] yMin])}]
  set lanes_top [expr {max($lanes_top, [[$inst getBBox] yMax])}]
}
set south_rows {}
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $lanes_bottom} { lappend south_rows $row }
  if {[$box yMin] >= $lanes_top} { lappend strip_rows $row }
}
if {![llength $south_rows] || ![llength $strip_rows]} { error "no rows under the lanes or in the strip" }
set site [[[lindex $strip_rows 0] getSite] getWidth]

# Occupied spans of each row, from the cells already fixed there. Movable
# cells are placed again after the port buffers.
set spans {}
set row_at {}
foreach row [concat $south_rows $strip_rows] {
  dict set spans [$row getName] {}
  dict lappend row_at [[$row getBBox] yMin] $row
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set cell [$inst getBBox]
  if {![dict exists $row_at [$cell yMin]]} continue
  foreach row [dict get $row_at [$cell yMin]] {
    set box [$row getBBox]
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} continue
    dict lappend spans [$row getName] [list [$cell xMin] [$cell xMax]]
  }
}
dict for {name taken} $spans { dict set spans $name [lsort -integer -index 0 $taken] }

# Nearest free start in a row to a wanted x, or "" when the row is full.
proc nearest_start {row width wanted} {
  set box [$row getBBox]
  set origin [$box xMin]
  set best ""
  set low $origin
  foreach span [concat [dict get $::spans [$row getName]] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span start end
    set high [expr {$start - $width}]
    if {$high >= $low} {
      set x [expr {min(max($wanted, $low), $high)}]
      set x [expr {$origin + $::site * int(($x - $origin) / $::site)}]
      if {$x < $low} { incr x $::site }
      if {$x <= $high && ($best eq "" || abs($x - $wanted) < abs($best - $wanted))} { set best $x }
    }
    set low [expr {max($low, $end)}]
  }
  return $best
}

# PORTS AND THEIR BUFFERS
set buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[$bterm getName] in {clk hclk}} continue
  set inst [[lindex $iterms 0] getInst]
  if {[llength $iterms] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    error "port [$bterm getName] has no buffer of its own"
  }
  if {[$inst isFixed]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin yMin] <= [$die yMin]} {
    set side south
  } elseif {[$pin xMin] <= [$die xMin]} {
    set side west
  } else {
    set side north
  }
  lappend buffers [list $x $y $side $inst $bterm]
}

# Fixed at the free site nearest (x, y) in the given rows; returns the
# distance in database units.
proc place_near {inst x y rows} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set start [nearest_start $row $width [expr {$x - $width / 2}]]
    if {$start eq ""} continue
    set cost [expr {abs($start + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $start $row] }
  }
  if {$best eq ""} { error "no free site for [$inst getName]" }
  lassign $best cost start row
  $inst setOrient [$row getOrient]
  $inst setLocation $start [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  set name [$row getName]
  dict set ::spans $name [lsort -integer -index 0 [concat [dict get $::spans $name] [list [list $start [expr {$start + $width}]]]]]
  return $cost
}

proc keep_nets {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}

# The scan output gate and hold buffer that feed a port buffer, nearest first.
proc gate_cells {buffer} {
  set cells {}
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^scan_out_(gate|delay)_} [$driver getName]] || [$driver isFixed]} break
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}

set placed {south 0 north 0 west 0}
set farthest 0
set gates 0
set branches 0
set branch_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach entry [lsort -integer -index 0 $buffers] {
  lassign $entry x y side inst bterm
  set rows [expr {$side eq "south" ? $south_rows : $strip_rows}]
  set wanted [expr {$side eq "west" ? [[[lindex $strip_rows 0] getBBox] xMin] : $x}]
  set cost [place_near $inst $wanted $y $rows]
  set cells [gate_cells $inst]
  foreach cell $cells {
    place_near $cell $x $y $rows
    incr gates
  }
  if {$side eq "south"} {
    # BRANCHES
    # A stream input that the top reads as well as the lane (the drift loop's
    # swath start) would drag a wire into the strip from the port buffer's
    # net, which is kept as it is. The top's loads get a buffer of their own
    # beside the port buffer instead, and its net is left to repair (top_v45
    # missed the lane input's setup by 21 ps through the shared net).
    set output_net [[$inst findITerm Y] getNet]
    set branch_loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} { lappend branch_loads $iterm }
    }
    if {[llength $branch_loads] && [$bterm getIoType] eq "INPUT"} {
      set branch [odb::dbInst_create $block $branch_master port_branch_$branches]
      set branch_net [odb::dbNet_create $block port_branch_net_$branches]
      [$branch findITerm A] connect $output_net
      [$branch findITerm Y] connect $branch_net
      foreach iterm $branch_loads {
        $iterm disconnect
        $iterm connect $branch_net
      }
      place_near $branch $x $y $rows
      incr branches
    }
    foreach cell [concat $inst $cells] { keep_nets $cell }
  } else {
    [$bterm getNet] setDoNotTouch 1
  }
  dict incr placed $side
  set farthest [expr {max($farthest, $cost)}]
}
puts [format "PORTS %d buffers beside their pins: %d south, %d north, %d west, farthest %.2f um from its pin; %d branch buffers" \
  [llength $buffers] [dict get $placed south] [dict get $placed north] [dict get $placed west] \
  [expr {$farthest / double($dbu)}] $branches]

# SCAN OUTPUT ENABLE REPEATERS
# Each stands in the strip right above the lane scan output gates that it
# drives.
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match scan_out_enable_* [$inst getName]] || [$inst isFixed]} continue
  set xs {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend xs [lindex [$iterm getAvgXY] 1] }
  }
  if {![llength $xs]} { error "[$inst getName] drives nothing" }
  place_near $inst [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $lanes_top $strip_rows
  [[$inst findITerm Y] getNet] setDoNotTouch 1
  incr repeaters
}
puts "PORTS $gates scan output gate cells beside their port buffers, $repeaters enable repeaters above them"

# SOUTH ROW BLOCKAGES
# The rows under the lanes take the port buffers, the scan output gates and
# their taps only, so their free spans are blocked. One blockage over the whole margin would lie
# over fixed cells, which the placement check refuses.
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $lanes_bottom} { odb::dbBlockage_destroy $blockage }
}
set blocked 0
foreach row $south_rows {
  set box [$row getBBox]
  set low [$box xMin]
  foreach span [concat [dict get $spans [$row getName]] [list [list [$box xMax] [$box xMax]]]] {
    lassign $span start end
    if {$start > $low} {
      odb::dbBlockage_create $block $low [$box yMin] $start [$box yMax]
      incr blocked
    }
    set low [expr {max($low, $end)}]
  }
}
puts "PORTS $blocked free spans blocked in [llength $south_rows] rows under the lanes"
