set level_dir $::env(LEVEL_DIR)
read_db $level_dir/2_grid.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
# Where the floorplan has put a buffer at the port, the flops hang behind it.
set port_buffer [$block findInst port_buffer_scan_en]
if {$port_buffer ne "NULL"} { set scan_enable [[$port_buffer findITerm Y] getNet] }

# FLOP SWAP
# Each DFFHQNx<n> becomes the SDFHx<n> of its threshold flavour under the same
# name, on the same D, CLK and QN nets. SI stays open until the chains are
# stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# LEFTOVER FLOPS
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} { error "flops without a scan twin: [lrange $plain 0 9]" }
puts "SCAN swapped $swapped flops"

write_db $level_dir/3_scan.odb
write_def $level_dir/3_scan.def
