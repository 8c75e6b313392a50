# TRUNK RULE AND LAYERS
# Wire estimates read a rule only when it was made in the session, and
# layers and lengths are not kept in the database, so each stage sets them
# again.
source $::env(LAYOUT_HOOKS)
set trunk_layer_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match clock_trunk* [$rule getName]]} { lappend trunk_layer_nets $net }
}
if {[info exists trunk_stage]} {
  create_ndr -name clock_trunk_$trunk_stage -spacing {M6:M7 *2}
  foreach net $trunk_layer_nets { assign_ndr -ndr clock_trunk_$trunk_stage -net [$net getName] }
}
foreach net $trunk_layer_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  hold_net_layers [$net getName] M6-M7 [format %.1f [expr {1.05 * $span + 4.0}]]
}
