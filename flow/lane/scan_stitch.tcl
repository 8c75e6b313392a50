# CHAIN PLAN
# A chain climbs the west half of its strip and comes back down the east
# half, so both ends lie near its scan pins on the south edge.
set chain_count 4
set band_height 2.16

proc location {inst} {
  list [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}] \
       [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
}

# Flops of one half in band order; down reverses the climb.
proc band_order {flops band down} {
  set keyed {}
  foreach {inst x y} $flops {
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  if {$down} { set sorted [lreverse $sorted] }
  lmap entry $sorted { lindex $entry 2 }
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [location $inst] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set band [expr {int($band_height * $dbu)}]

# CHAIN ORDER
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set west [concat {*}[lrange $strip 0 [expr {$middle - 1}]]]
  set east [concat {*}[lrange $strip $middle end]]
  set order [concat [band_order $west $band 0] [band_order $east $band 1]]

  # A synchronizer's first stage never ends a chain: it swaps with the flop before it.
  set end [lindex $order end]
  if {[regexp {\.stage1(\[|\$|$)} [$end getName]]} {
    set order [lreplace $order end-1 end $end [lindex $order end-1]]
  }
  lappend chains $order
}

# STITCHING
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

set listing [open $lane_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous_net
  }
  set position 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst]
    puts $listing "$chain $position [$inst getName]"
    incr position
  }

  # The RTL ties scan_out low; that tie is cut off and the chain's last QN drives the port.
  set tied_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
    set readers 0
    foreach iterm [$tied_net getITerms] { if {[$iterm isInputSignal]} { incr readers } }
    if {$readers == 0} {
      foreach iterm [$tied_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tied_net
    }
  }
  puts "SCAN chain $chain: [llength [lindex $chains $chain]] flops"
}
close $listing
