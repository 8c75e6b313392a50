# The clock highlight needs the GUI. A plain session opens it off screen and
# runs this script again inside it.
if {![gui::enabled]} {
  gui::show "source [info script]" false
  exit
}

set top_dir $::env(TOP_DIR)
set lane_views $::env(LANE_VIEWS)
set image $::env(IMAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lane_views/trc_lane.lef
read_def $top_dir/6_final.def
set block [ord::get_db_block]

# CLK TRUNK
# The clk nets are traced from the port through buffers, delay cells and
# clock gates. Only the trunk's own nets (clk and clock_*) are highlighted,
# since the trees under the strip's clock gates would cover the strip.
set queue [list [$block findNet clk]]
set clock_nets {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|ICG)} [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} { lappend queue [$output getNet] }
    }
  }
}
set trunk_nets [lsearch -all -inline -regexp [dict keys $clock_nets] {^(clk|clock_.*)$}]
if {[llength $trunk_nets] < 2} { error "no clock trunk found behind clk" }
puts "PICTURE [dict size $clock_nets] clk nets, [llength $trunk_nets] in the trunk"

# VIEW
# The power grid, the signal wires, the die pins and the lanes' own pins,
# supply straps and blockages are hidden. The strip's cells are highlighted,
# since at this scale a cell is smaller than a pixel, and the trunk is drawn
# over them.
foreach control {Nets/Power Nets/Ground Nets/Signal Misc/Instances/Pins Misc/Instances/Blockages "Shape Types/Pins"} {
  gui::set_display_controls $control visible false
}
foreach layer {M8 M9 V7 V8} {
  gui::set_display_controls Layers/$layer visible false
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {^(FILLER|TAPCELL)} [$master getName]]} {
    gui::highlight_inst [$inst getName] 0
  }
}
foreach net $trunk_nets {
  gui::highlight_net $net 4
}
gui::fit
save_image -width 1600 $image
