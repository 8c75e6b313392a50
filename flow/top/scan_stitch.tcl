# CHAIN PLAN
# Each chain runs out west and back east along the strip, so both of its
# ends meet its north pins in the middle.
set column_width [expr {int(2.0 * $dbu)}]
set chain_bits [dict create clk [expr {4 * $lane_count}] hclk [expr {4 * $lane_count + 1}]]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one half in column order, east to west when westward is set.
proc column_order {flops column westward} {
  set keyed {}
  foreach {inst x y} $flops {
    set index [expr {int($x / $column)}]
    set up [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list [expr {$westward ? -$index : $index}] $up $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  lmap entry $sorted { lindex $entry 2 }
}

proc loop_order {flops column} {
  set xs [lmap {inst x y} $flops {set x}]
  set ys [lmap {inst x y} $flops {set y}]
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set north_west {}
  set north_east {}
  set south {}
  foreach {inst x y} $flops {
    if {$y < $middle_y} {
      lappend south $inst $x $y
    } elseif {$x < $middle_x} {
      lappend north_west $inst $x $y
    } else {
      lappend north_east $inst $x $y
    }
  }
  concat [column_order $north_west $column 1] [column_order $south $column 0] [column_order $north_east $column 1]
}

# FLOPS BY DOMAIN
set domain_of {}
foreach clock {clk hclk} {
  foreach inst [all_registers -clock $clock -cells] {
    dict set domain_of [[sta::sta_to_db_inst $inst] getName] $clock
  }
}
set flops {clk {} hclk {}}
set orphans {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $domain_of [$inst getName]]} {
    lappend orphans [$inst getName]
    continue
  }
  dict lappend flops [dict get $domain_of [$inst getName]] $inst {*}[centre $inst]
}
if {[llength $orphans]} { error "scan flops on neither clock: [lrange $orphans 0 4]" }

# CHAIN ORDER
set chains {}
foreach clock {clk hclk} {
  set order [loop_order [dict get $flops $clock] $column_width]

  # A synchronizer's first stage never ends a chain: it swaps with the flop before it.
  set end [lindex $order end]
  if {[regexp {\.stage1(\[|\$|$)} [$end getName]]} {
    set order [lreplace $order end-1 end $end [lindex $order end-1]]
  }
  dict set chains $clock $order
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

source flow/top/scan_gates.tcl
set scan_enable [$block findNet scan_en_buffered]
if {$scan_enable eq "NULL"} { error "no scan_en_buffered net" }
set listing [open $top_dir/scan_chains.txt w]
foreach clock {clk hclk} {
  set bit [dict get $chain_bits $clock]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set scan_out [$block findBTerm "scan_out\[$bit\]"]

  set previous_net [$scan_in getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_$bit"]
    $scan_in connect $previous_net
  }
  set position 0
  foreach inst [dict get $chains $clock] {
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst]
    puts $listing "$bit $position [$inst getName]"
    incr position
  }

  # The RTL ties the top's scan_out bits low. The tie, and the port buffer
  # that the floorplan put behind it, are taken out, and a new port buffer
  # takes the chain's last QN to the port.
  set tied_net [$scan_out getNet]
  $tied_net setDoNotTouch 0
  $scan_out disconnect
  while {$tied_net ne "NULL" && ![llength [$tied_net getBTerms]]} {
    set readers 0
    foreach iterm [$tied_net getITerms] { if {[$iterm isInputSignal]} { incr readers } }
    if {$readers} break
    set upstream "NULL"
    foreach iterm [$tied_net getITerms] {
      set inst [$iterm getInst]
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set upstream [$input getNet] }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $tied_net
    set tied_net $upstream
  }
  set port_net [odb::dbNet_create $block "scan_out_${bit}_port"]
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "port_buffer_scan_out_$bit"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $port_net
  gate_scan_output $scan_out $scan_enable ""

  # The scan input gets its port buffer in front of the chain's first SI.
  set first_net [$scan_in getNet]
  set buffered [odb::dbNet_create $block "scan_in_${bit}_buffered"]
  foreach iterm [$first_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "port_buffer_scan_in_$bit"]
  [$buffer findITerm A] connect $first_net
  [$buffer findITerm Y] connect $buffered
  puts "SCAN chain $bit ($clock): [llength [dict get $chains $clock]] flops"
}
close $listing
global_connect

# TOP SCAN PINS
# Each chain's ports go onto the north edge above its first and last flop, or
# the nearest spot 0.2 um clear of the other north pins.
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMax] >= [[$block getDieArea] yMax]} { lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] }
  }
}
proc clear_of {x taken} {
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
    set candidate [expr {$x + 0.2 * $step}]
    set free 1
    foreach other $taken {
      if {abs($other - $candidate) < 0.2} { set free 0 }
    }
    if {$free} { return $candidate }
  }
  error "no free north pin spot near $x um"
}
foreach clock {clk hclk} {
  set bit [dict get $chain_bits $clock]
  set order [dict get $chains $clock]
  foreach {port inst} [list "scan_in\[$bit\]" [lindex $order 0] "scan_out\[$bit\]" [lindex $order end]] {
    set x [clear_of [expr {[lindex [centre $inst] 0] / double($dbu)}] $taken]
    lappend taken $x
    place_pin -pin_name $port -layer M5 -location [list $x $die_height] -force_to_die_boundary
  }
}
source flow/top/port_buffers.tcl
