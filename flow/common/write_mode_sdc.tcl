source flow/common/mode_sdc.tcl

# COMMITTED CONSTRAINTS
# The port budgets are measured on the routed clock tree, which the
# constraints do only once the tree is marked built.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

# SELF-CONTAINED COPY
write_sdc -digits 4 $::env(MODE_SDC)
set timing [open $::env(MODE_TIMING) w]
foreach line [mode_timing] { puts $timing $line }
close $timing
puts "MODE $level $mode written [file size $::env(MODE_SDC)] bytes"
