# STREAM BITS BEHIND A MACRO
proc stream_bits {inst depth} {
  set found {}
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match wdata_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen {}
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^s_axis_tdata\[(\d+)\]$} [$bterm getName] -> bit]} { lappend found $bit }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
          if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
          if {[[$input getMTerm] getName] eq "CLK"} continue
          lappend next [$input getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# MACROS BY MASTER, IN NAME ORDER
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { dict set found [$inst getName] $inst }
  }
  lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# LINE STORES BY CHANNEL
# A store belongs to T when most stream bits behind its write data are 0 to
# 127, else to R. The names are not trusted for this.
set stores {T {} R {}}
foreach inst [macros_of fakeregfile_128x64] {
  set bits [stream_bits $inst 10]
  if {[llength $bits]} {
    set t_bits [llength [lmap bit $bits {expr {$bit < 128 ? $bit : [continue]}}]]
    set channel [expr {2 * $t_bits > [llength $bits] ? "T" : "R"}]
  } else {
    set channel [expr {[llength [dict get $stores T]] <= [llength [dict get $stores R]] ? "T" : "R"}]
  }
  dict lappend stores $channel $inst
}
foreach channel {T R} {
  puts "MACROS line stores $channel: [lmap inst [dict get $stores $channel] {$inst getName}]"
}

# FACING PAIRS
# Each pair is a mirrored macro and a plain one with their pin edges 4 um
# apart. Pairs are spread evenly over the width of their row. Each pin channel
# is then centred between two M5 strap pairs of the grid (0.312 um wide, 5.4 um
# pitch from 0.3 um inside the core), because a strap over a pin edge leaves
# the M4 pins no way up.
set channel_width 4.0
set strap_pitch 5.4
set strap_offset [expr {$core_left + 0.3 + 0.312 / 2}]
proc place_pairs {insts row_bottom pair_count} {
  global core_left core_right channel_width site_width dbu strap_pitch strap_offset
  set width [expr {[[[lindex $insts 0] getMaster] getWidth] / double($dbu)}]
  set span [expr {$core_right - $core_left}]
  for {set pair 0} {$pair < $pair_count} {incr pair} {
    set centre [expr {$core_left + $span * (2 * $pair + 1) / (2.0 * $pair_count)}]
    set between [expr {$strap_offset + $strap_pitch / 2}]
    set centre [expr {$between + $strap_pitch * round(($centre - $between) / $strap_pitch)}]
    # M5 tracks run every 48 nm from 12 nm. Both pin edges stand 16 nm short
    # of a track on the channel side, so the two macros of a pair see the same
    # track pattern from the channel.
    set mirrored_edge [expr {0.044 + 0.048 * floor(($centre - $channel_width / 2 - 0.044) / 0.048)}]
    set plain_edge [expr {0.028 + 0.048 * ceil(($centre + $channel_width / 2 - 0.028) / 0.048)}]
    set left_x [format %.3f [expr {$mirrored_edge - $width}]]
    set right_x [format %.3f $plain_edge]
    place_macro -macro_name [[lindex $insts [expr {2 * $pair}]] getName] -location [list $left_x $row_bottom] -orientation MY
    place_macro -macro_name [[lindex $insts [expr {2 * $pair + 1}]] getName] -location [list $right_x $row_bottom] -orientation R0
  }
}

# SOUTH HALF
# T row first above a 16-row band for the stream registers, R row above it.
# The write data of a ring reaches four stores in two pin channels, so it
# crosses two macros. A 4 um channel between the rows gives those wires M2
# and M4; over the macros they have M6 alone.
set stream_band [expr {16 * $row_height}]
set store_height 33.6
set row_gap 4.0
set t_bottom [expr {$core_bottom + $stream_band}]
set r_bottom [expr {$row_height * ceil(($t_bottom + $store_height + $row_gap) / $row_height)}]
place_pairs [dict get $stores T] $t_bottom 3
place_pairs [dict get $stores R] $r_bottom 3

# NORTH HALF
# Two facing pairs of lookup banks under a 16-row band for the north port registers.
set banks [macros_of fakeram_256x64]
set bank_height 42.0
set bank_bottom [expr {$row_height * floor(($core_top - $stream_band - $bank_height) / $row_height)}]
puts "MACROS lookup banks: [lmap inst $banks {$inst getName}]"
place_pairs $banks $bank_bottom 2

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
