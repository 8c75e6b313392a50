# The clock highlight needs the GUI. A plain session opens it off screen and
# runs this script again inside it.
if {![gui::enabled]} {
  gui::show "source [info script]" false
  exit
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# CLK TREE
# Traced from the clk port through buffers and clock gates. The leaf nets,
# which would cover the whole core, are left out of the highlight.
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
if {[dict size $clock_nets] < 2} { error "no clock tree found behind clk" }
puts "PICTURE [dict size $clock_nets] clk nets"

# VIEW
# The supply rails and straps, the wires and the pins are hidden, so the
# macros and the cells can be seen under the clk nets.
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock "Shape Types/Pins"} {
  gui::set_display_controls $control visible false
}
dict for {name _} $clock_nets {
  if {![string match clknet_leaf_* $name]} { gui::highlight_net $name 4 }
}
gui::fit
save_image -width 800 $::env(PICTURE_PNG)
