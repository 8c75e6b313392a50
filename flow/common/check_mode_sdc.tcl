source flow/common/mode_sdc.tcl

# WRITTEN CONSTRAINTS
# Read without the sign-off helper, so a file that still needs it stops here.
read_sdc $::env(MODE_SDC)

# SAME TIMING
# Slacks may differ by the rounding of the written times, 0.01 ps at most.
proc by_endpoint {lines} {
  set found {}
  foreach line $lines {
    dict lappend found [lrange $line 0 2] [lindex $line 3]
  }
  dict map {key slacks} $found { lsort -dictionary $slacks }
}
set saved [open $::env(MODE_TIMING)]
set expected [by_endpoint [lsearch -all -inline -not [split [string trim [read $saved]] "\n"] "#*"]]
close $saved
set found [by_endpoint [mode_timing]]

set misses {}
dict for {key slacks} $expected {
  if {![dict exists $found $key]} {
    lappend misses "$key lost"
    continue
  }
  set other [dict get $found $key]
  if {[llength $other] != [llength $slacks]} {
    lappend misses "$key $slacks against $other"
    continue
  }
  foreach slack $slacks again $other {
    if {$slack eq $again} continue
    if {![string is double -strict $slack] || ![string is double -strict $again] || abs($slack - $again) > 0.01} {
      lappend misses "$key $slack against $again"
    }
  }
}
dict for {key slacks} $found {
  if {![dict exists $expected $key]} { lappend misses "$key new" }
}
puts "MODE $level $mode [dict size $expected] endpoint checks compared, [llength $misses] differ"
foreach miss [lrange $misses 0 19] { puts "MODE differs: $miss" }
if {[llength $misses]} { error "$::env(MODE_SDC) does not time as the committed constraints" }
