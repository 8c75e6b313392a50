# EXTRACTION OPTIONS
# The lane's macros have pin shapes that the extractor reads as connection
# faults, so the lane's extraction keeps its result despite them. The top's
# lane views are extracted for timing only.
set ::extract_tolerant {-allow_connection_faults}
set ::extract_for_timing {-for_timing}

# TRUNK NET LAYERS
# Holds one net to a layer range and a length, which OpenROAD's global
# router takes only as a layer range for all clock nets.
proc hold_net_layers {net layers max_length} {
  set_net_routing -layers $layers -max_length $max_length [get_nets $net]
}

# WIRING CHECK
# Opens, dead ends and rings in the routed metal, as a count.
proc wiring_faults {} {
  return [check_wiring]
}

# Nets that hold a fault of the wiring check, each named once. The verbose
# list gives one line a fault: its kind, the net, the layer and the point.
# A count that disagrees with the lines stops the caller.
proc wiring_fault_nets {} {
  with_output_to_variable listing { set count [check_wiring -verbose] }
  set nets {}
  set faults 0
  foreach line [split $listing \n] {
    if {[regexp {^(\w[\w ]*) (\S+) (\S+) \([-0-9.]+, [-0-9.]+\)$} $line -> kind net layer]} {
      incr faults
      if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
    }
  }
  if {$faults != $count} {
    error "wiring check: $count faults counted, $faults read from its list"
  }
  return $nets
}

# REPAIR EFFORT
# The router's timing repair weighs each step's area against the slack that
# it gains. On a routed block a last ECO pass may spend more area per
# picosecond, since only a few cells change.
proc eco_repair_effort {} {
  set_opt_config -area_per_period 20
}
