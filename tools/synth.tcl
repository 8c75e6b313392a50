# Words: top=NAME sdc=FILE out=FOLDER [blackbox=MODULE ..] [param=NAME=VALUE ..] then the RTL files.
set sources {}
set blackboxes {}
set parameters {}
foreach word $argv {
  if {[regexp {^(top|sdc|out)=(.*)$} $word -> key value]} {
    set $key $value
  } elseif {[regexp {^blackbox=(.*)$} $word -> value]} {
    lappend blackboxes $value
  } elseif {[regexp {^param=(.*)$} $word -> value]} {
    lappend parameters $value
  } else {
    lappend sources $word
  }
}
file mkdir $out

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}

# CELLS
# Only DFFHQNx* are left as flip-flops, since each has an SDFH twin for the scan swap.
# DFFHQx4 has none, and latches, negative-edge and asynchronous flops have no scan form.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_thread_count 8

# THRESHOLD MIX
# SLVT twins are priced 15% larger, which keeps them near a quarter of the
# cells and under the 28% bar once layout repair has been added.
set_layout_estimate -figures {leak_price 0.15}

# RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set read_options [list -top $top]
foreach module $blackboxes { lappend read_options -blackbox $module }
foreach parameter $parameters { lappend read_options -parameter $parameter }
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/synth.results
report_cell_usage -flat > $out/synth.cells
report_checks -path_count 20 -group_path_count 20 > $out/synth.paths
write_register_record $out/synth.registers
write_netlist $out/synth.v
