# PORT BUFFERS
# Timing repair takes port buffers apart although they are kept from repair:
# on lane_v19 it rebuilt 33 of the east halo inputs' buffers after placement,
# and one of them into the AO22 behind it, which left the port meeting logic.
# Each port whose net meets logic gets a buffer of its own again. The clock
# meets its tree and scan_en the repair's fanout tree later.
proc mend_port_buffers {tag} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set mended {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk scan_en}} continue
    set logic 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
    set name port_buffer_[llength $mended]
    insert_buffer -net [sta::db_to_sta_net $net] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
      -buffer_name $name -net_name $name
    foreach inst [get_cells $name*] { [sta::sta_to_db_inst $inst] setDoNotTouch 1 }
    lappend mended [$bterm getName]
  }
  puts "$tag port buffers: [llength $mended] ports met logic and got a buffer again: $mended"
}
