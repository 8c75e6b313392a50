# LANE PORT BUDGETS
# The lane constraints give each port group a -max and a -min delay against
# the clock at the lane's reference register (at_mean_arrival). Only the
# plain form is read. Any other delay line stops the run, because the
# figures read from it would no longer mean what the lane was built to.
proc read_lane_budgets {lane_sdc} {
  set handle [open $lane_sdc]
  set text [regsub -all {\\\n\s*} [read $handle] " "]
  close $handle

  set port_sets {}
  set reference_variable ""
  set budgets {}
  set number {[-+]?\d+(?:\.\d+)?}
  set ports {\[get_ports (\{[^][{}]*\}|[^][{}\s]+)\]}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[string index $line 0] eq "#"} continue
    if {[regexp "^set (\\w+) $ports\$" $line -> name patterns]} {
      dict set port_sets $name [string trim $patterns "{}"]
    } elseif {[regexp {^set (\w+) \[at_mean_arrival clk\]$} $line -> name]} {
      set reference_variable $name
    }
    if {![regexp {set_(input|output)_delay} $line]} continue

    set pattern "^set_(input|output)_delay \\{\\*\\}\\\$(\\w+) -(max|min) ($number) (?:\\\$(\\w+)|$ports)\$"
    if {![regexp $pattern $line -> direction variable side value set_name patterns]} {
      error "$lane_sdc: cannot read '$line'"
    }
    if {$reference_variable eq "" || $variable ne $reference_variable} {
      error "$lane_sdc: '$line' is not relative to at_mean_arrival clk"
    }
    if {$set_name ne ""} {
      if {![dict exists $port_sets $set_name]} { error "$lane_sdc: no port set $set_name before '$line'" }
      set group $set_name
      set patterns [dict get $port_sets $set_name]
    } else {
      set patterns [string trim $patterns "{}"]
      set group $patterns
    }
    if {[dict exists $budgets $group direction] && [dict get $budgets $group direction] ne "${direction}"} {
      error "$lane_sdc: $group takes both input and output delays"
    }
    if {[dict exists $budgets $group $side]} { error "$lane_sdc: $group has two -$side delays" }
    dict set budgets $group direction $direction
    dict set budgets $group patterns $patterns
    dict set budgets $group $side [expr {double($value)}]
  }
  if {![dict size $budgets]} { error "$lane_sdc: no port budgets" }
  dict for {group budget} $budgets {
    foreach side {max min} {
      if {![dict exists $budget $side]} { error "$lane_sdc: $group has no -$side delay" }
    }
  }
  return $budgets
}

# LANE CLOCK BUDGET
# The clock tree table of the specification holds the lane budget as one
# value and its tolerance ("236 ps within 8 ps"): the mean SS arrival at the
# lane's registers after its clock pin, in every placed instance.
proc read_lane_clock_budget {specification} {
  set handle [open $specification]
  set lines [split [read $handle] \n]
  close $handle
  set row [lsearch -glob $lines "*the lane budget*"]
  if {$row < 0} { error "$specification: no lane budget row" }
  set text [string trim [regsub {^\s*-\s*} [lindex $lines [expr {$row + 1}]] ""]]
  if {![regexp {^(\d+(?:\.\d+)?) ps within (\d+(?:\.\d+)?) ps} $text -> value tolerance]} {
    error "$specification: cannot read the lane budget from '$text'"
  }
  return [list [expr {double($value)}] [expr {double($tolerance)}]]
}
