# SCAN OUTPUT GATES
# A scan output passes an AND with scan_en ahead of its port buffer, so the
# pin stays low while the chain's last flop does functional work, and its
# path is timed in shift mode alone. Returns the cells added, nearest the
# port buffer first.
proc gate_scan_output {bterm enable_net delay_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {![regexp {\[(\d+)\]$} [$bterm getName] -> bit]} { error "[$bterm getName] has no bit" }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "[$bterm getName] has no port buffer"
  }
  set input [$buffer findITerm A]
  set chain_net [$input getNet]
  $input disconnect

  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] scan_out_gate_$bit]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable_net
  set net [odb::dbNet_create $block scan_out_${bit}_gated]
  [$gate findITerm Y] connect $net
  set added [list $gate]

  if {$delay_master ne ""} {
    set delay [odb::dbInst_create $block [$db findMaster $delay_master] scan_out_delay_$bit]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block scan_out_${bit}_delayed]
    [$delay findITerm Y] connect $net
    set added [linsert $added 0 $delay]
  }
  $input connect $net
  return $added
}
