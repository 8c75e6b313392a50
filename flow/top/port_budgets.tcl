# LANE PORT BUDGETS
# The lanes' timing models carry each lane's own delays, which leave slack on
# most lane ports, but a lane is built to its port budgets alone. The top's
# side of every lane port is held 20 ps inside those budgets, as the flat
# run judges it, counted from the lane's reference register: the lane clock
# pin's arrival in this session plus that register's latency inside the
# lane, early at FF and late at SS.
source flow/common/lane_budgets.tcl
set lane_budgets [read_lane_budgets constraints/trc_lane.sdc]
set budget_margin 25.0
set reference_latency {}
foreach {corner side} {ss late ff early} {
  set path [file dirname $::env(LANE_LATENCY)]/trc_lane_reference_$corner.txt
  set handle [open $path]
  set values [string trim [read $handle]]
  close $handle
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} { error "$path: cannot read '$values'" }
  dict set reference_latency $side [lindex $values [expr {$side eq "early" ? 0 : 1}]]
}

proc timed_values {pin property} {
  set found {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {$value ni {INF -INF ""}} { lappend found $value }
  }
  return $found
}

# Each shortfall is {lane group pin check short tighten endpoints}: the picoseconds
# by which the top's side misses the budget less the margin, how far the
# check that the repair sees must be tightened to mend it, and the
# register data pins or ports that capture from a lane output. Scan ports are judged on
# hold alone, as in the flat run, and tied or unloaded pins are skipped.
proc budget_shortfalls {} {
  set period [get_property [get_clocks clk] period]
  set shortfalls {}
  foreach index [lsort -integer [dict keys $::lanes]] {
    set lane [[dict get $::lanes $index] getName]
    set clock_pin [get_pins $lane/clk]
    set late [expr {[get_property $clock_pin arrival_max_rise] + [dict get $::reference_latency late]}]
    set early [expr {[get_property $clock_pin arrival_min_rise] + [dict get $::reference_latency early]}]
    dict for {group budget} $::lane_budgets {
      set direction [dict get $budget direction]
      foreach pattern [dict get $budget patterns] {
        foreach pin [get_pins -quiet $lane/$pattern] {
          set scan [regexp {/scan_(in|out)} [get_full_name $pin]]
          set found {}
          foreach side {max min} {
            if {$scan && $side eq "max"} continue
            set arrivals [timed_values $pin arrival_$side]
            set slacks [timed_values $pin slack_$side]
            if {![llength $arrivals] || [llength $slacks] != [llength $arrivals]} continue
            if {$direction eq "input"} {
              if {$side eq "max"} {
                set short [expr {[tcl::mathfunc::max {*}$arrivals] - $late - [dict get $budget max] + $::budget_margin}]
              } else {
                set short [expr {[dict get $budget min] + $::budget_margin - ([tcl::mathfunc::min {*}$arrivals] - $early)}]
              }
            } else {
              set required [lmap arrival $arrivals slack $slacks {
                expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}
              }]
              if {$side eq "max"} {
                set figure [expr {$period - 20.0 + $late - [tcl::mathfunc::min {*}$required]}]
                set short [expr {$figure - [dict get $budget max] + $::budget_margin}]
              } else {
                set figure [expr {$early + 8.0 - [tcl::mathfunc::max {*}$required]}]
                set short [expr {[dict get $budget min] + $::budget_margin - $figure}]
              }
            }
            # The repair must see the check tightened by the shortfall and
            # by the slack that the lane's own delays leave today.
            dict set found $side [list $short [expr {$short + [tcl::mathfunc::min {*}$slacks]}]]
          }
          dict for {side values} $found {
            lassign $values short tighten
            if {$short <= 0} continue
            set ends {}
            if {$direction eq "output"} {
              foreach end [get_fanout -from $pin -endpoints_only -flat] {
                if {[get_property $end is_port] || [get_property [$end instance] ref_name] ne "trc_lane"} {
                  lappend ends $end
                }
              }
            }
            lappend shortfalls [list $lane $group $pin [expr {$side eq "max" ? "setup" : "hold"}] $short $tighten $ends]
          }
        }
      }
    }
  }
  return $shortfalls
}

proc report_shortfalls {tag shortfalls} {
  set worst {}
  set count {}
  foreach item $shortfalls {
    lassign $item lane group pin check short
    set key "$group $check"
    dict incr count $key
    if {![dict exists $worst $key] || $short > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $short [get_full_name $pin]]
    }
  }
  puts [format "%s lane port budgets: %d pins short of their budget less %.0f ps" $tag [llength $shortfalls] $::budget_margin]
  dict for {key value} $worst {
    puts [format "%s   %s: %d pins, worst %.1f ps at %s" $tag $key [dict get $count $key] {*}$value]
  }
}

# The repair sees a setup shortfall through a max delay, on the paths through
# its lane pin alone, to the lane input or to the register that captures from
# a lane output. The delay adds to the clocks' own arrivals, so it is the
# tightening itself. Hold shortfalls are left to the report:
# - at the lane inputs and the scan outputs, whose nets to the south port
#   buffers are kept from repair, and whose rows under the lanes hold no
#   other cells;
# - into the top's registers, which would take some 50 ps at FF on each of
#   about 500 hop registers (2,400 hold buffers in the strip, which the
#   router could not close).
proc tighten_for_budgets {shortfalls} {
  set period [get_property [get_clocks clk] period]
  set paths 0
  set unmended 0
  foreach item $shortfalls {
    lassign $item lane group pin check short tighten ends
    if {$check eq "hold"} {
      incr unmended
    } elseif {[get_property $pin direction] eq "input"} {
      set_max_delay [expr {$period - $tighten}] -to $pin
      incr paths
    } else {
      set registers [lmap end $ends { expr {[get_property $end is_port] ? [continue] : $end} }]
      foreach end $registers {
        set_max_delay [expr {$period - $tighten}] -through $pin -to $end
        incr paths
      }
      if {![llength $registers]} { incr unmended }
    }
  }
  return [list $paths $unmended]
}
