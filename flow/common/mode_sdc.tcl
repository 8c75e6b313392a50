set level $::env(MODE_LEVEL)
set level_dir $::env(MODE_LEVEL_DIR)
set mode $::env(MODE)
if {$mode ni {func shift}} { error "unknown mode $mode" }
switch -- $level {
  trc_lane { source flow/lane/corners.tcl }
  trc_top { source flow/top/corners.tcl }
  default { error "unknown level $level" }
}

# ROUTED LEVEL
foreach file [list $level_dir/6_final.odb $level_dir/6_final.spef] {
  if {![file exists $file] || [file size $file] == 0} { error "missing or empty $file" }
}
read_db $level_dir/6_final.odb
read_spef -corner slow $level_dir/6_final.spef
read_spef -corner fast $level_dir/6_final.spef

# TIMING BY ENDPOINT
# Lines of "scene side endpoint slack" for every constrained endpoint, then
# the constraint gaps that check_setup finds. A written SDC must give the
# same lines as the constraints that it was written from.
proc mode_timing {} {
  set lines {}
  foreach scene {slow fast} {
    foreach side {max min} {
      with_output_to_variable text {
        report_checks -path_delay $side -scenes $scene -format end -group_path_count 1000000 \
          -endpoint_path_count 1 -digits 3
      }
      set count 0
      foreach line [split $text "\n"] {
        if {[regexp {^(\S+).*\s(-?\d+\.\d+|INF)\s+\((?:MET|VIOLATED)\)\s*$} $line -> pin slack]} {
          lappend lines [list $scene $side $pin $slack]
          incr count
        } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
          error "unparsed endpoint line: $line"
        }
      }
      if {!$count} { error "no timed endpoint at $scene $side" }
    }
  }
  with_output_to_variable text { check_setup -verbose }
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line ne ""} { lappend lines [list setup - $line -] }
  }
  return [lsort $lines]
}
