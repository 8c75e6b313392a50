# THRESHOLD FLAVOURS
proc worst_slack {pins side} {
  set slacks {}
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e6} { lappend slacks $slack }
  }
  if {![llength $slacks]} { return inf }
  tcl::mathfunc::min {*}$slacks
}

proc faster {master} {
  set name [$master getName]
  foreach {from to} {R L L SL} {
    if {[string match *_$from $name]} {
      set other [[ord::get_db] findMaster [regsub "_${from}\$" $name _$to]]
      if {$other ne "NULL"} { return $other }
    }
  }
  return ""
}

# Cells on a path take the faster flavour from the launch on, two rounds,
# until the given script reads no shortfall.
proc flavour_path {path short_script} {
  set cells {}
  foreach point [get_property $path points] {
    set owner [get_cells -quiet -of_objects [get_property $point pin]]
    if {![llength $owner]} continue
    set cell [sta::sta_to_db_inst $owner]
    if {$cell eq "NULL" || [$cell isDoNotTouch] || [[$cell getMaster] isBlock] || [lsearch -exact $cells $cell] >= 0} continue
    if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$cell getMaster] getName]]} continue
    lappend cells $cell
  }
  set flavoured 0
  foreach round {1 2} {
    foreach cell $cells {
      if {[uplevel 1 $short_script] <= 0} break
      set master [$cell getMaster]
      set other [faster $master]
      if {$other eq ""} continue
      set outputs [lmap iterm [$cell getITerms] { expr {[$iterm isOutputSignal] ? [sta::db_to_sta_pin $iterm] : [continue]} }]
      set ends [get_fanout -from $outputs -endpoints_only -flat]
      set before [worst_slack $ends min]
      $cell swapMaster $other
      set after [worst_slack $ends min]
      if {$after < 10.0 && $after < $before} {
        $cell swapMaster $master
      } else {
        incr flavoured
      }
    }
  }
  return $flavoured
}

# Every path under the margin of setup takes faster flavours, endpoint by
# endpoint from the worst.
proc flavour_short_paths {tag margin count} {
  set flavoured 0
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  foreach path $paths {
    set end [get_property $path endpoint]
    set before [get_property $end slack_max]
    incr flavoured [flavour_path $path {expr {$margin - [get_property $end slack_max]}}]
    puts [format "%s %s: %.1f ps before, %.1f ps after" $tag [get_full_name $end] $before [get_property $end slack_max]]
  }
  puts "$tag: [llength $paths] endpoints under $margin ps, $flavoured cells took a faster flavour"
}
