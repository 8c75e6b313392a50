include = "signoff/trc_top.limits.toml"
design = "designs/trc_top.json"

[files]
synth = "build/trc_top/synth.v"
def = "build/trc_top/6_final.def"
gds = "build/trc_top/6_final.gds"

# LANE VIEWS
# The routed lane's own views: one timing model a corner, with the lane's tree
# propagated and its wires extracted, and its abstract. Override with
# -D lane_views=FOLDER.
[vars]
lane_views = "build/trc_lane/views"

# MACROS
[[macro]]
name = "trc_lane"
lef = "$lane_views/trc_lane.lef"
gds = "build/trc_lane/6_final.gds"
lib = { slow = "$lane_views/trc_lane_ss.lib", typical = "$lane_views/trc_lane_tt.lib", fast = "$lane_views/trc_lane_ff.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trc_top.sdc"]

# PORT BUDGETS
# Shift mode keeps the functional port delays, which are loose against 10 ns.
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast"]
modes = ["shift"]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["m_axis_tready"]
modes = ["shift"]
input_ns = [0.0, 0.285]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready"]
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq"]
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 0.350]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after the first placement; the RTL leaves scan_in unread and ties scan_out low"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]"]
reason = "AHB-Lite burst and protection attributes and the low bit of htrans: the slave decodes every beat alone on htrans[1], so BUSY reads as IDLE, and grants every access the same rights, as the interface states"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "held at 0 in func and 1 in shift by the tester; the scan flops and clock gates take scan_en alone, so no logic reads test_mode in this design, as the interface states"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asynchronous outside, sampled as data by the two-flop synchronizer u_control.u_reset_ctrl.u_rst_n_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reset_ctrl.u_rst_n_sync.stage2"]
reason = "synchronized core reset taken into the hclk domain, so a core reset alone ends AHB accesses with ERROR"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.request", "u_control.u_ahb_slave.ahb_release"]
reason = "AHB request toggle and AHB reset release into the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reg_block.acknowledge", "u_control.u_reg_block.responder_ready", "u_control.u_reg_block.irq_core"]
reason = "core acknowledge, ready and interrupt level back into the hclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.addr", "u_control.u_ahb_slave.request_wdata", "u_control.u_ahb_slave.request_write"]
reason = "request fields held from the request toggle until its acknowledge, read in the core domain behind u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_block.response_rdata", "u_control.u_reg_block.response_error"]
reason = "response held with the acknowledge toggle, read in the hclk domain behind u_acknowledge_sync"

# POWER
# Feed points of the micro-bump array, written by the grid script from the
# same numbers as the M9 straps.
[power]
sources.VDD = [
  ["M9", 6.000, 9.200],
  ["M9", 6.000, 15.200],
  ["M9", 6.000, 21.200],
  ["M9", 14.000, 9.200],
  ["M9", 14.000, 15.200],
  ["M9", 14.000, 21.200],
  ["M9", 46.000, 9.200],
  ["M9", 46.000, 15.200],
  ["M9", 46.000, 21.200],
  ["M9", 54.000, 9.200],
  ["M9", 54.000, 15.200],
  ["M9", 54.000, 21.200],
  ["M9", 86.000, 9.200],
  ["M9", 86.000, 15.200],
  ["M9", 86.000, 21.200],
  ["M9", 94.000, 9.200],
  ["M9", 94.000, 15.200],
  ["M9", 94.000, 21.200],
  ["M9", 126.000, 9.200],
  ["M9", 126.000, 15.200],
  ["M9", 126.000, 21.200],
  ["M9", 134.000, 9.200],
  ["M9", 134.000, 15.200],
  ["M9", 134.000, 21.200],
  ["M9", 166.000, 9.200],
  ["M9", 166.000, 15.200],
  ["M9", 166.000, 21.200],
  ["M9", 174.000, 9.200],
  ["M9", 174.000, 15.200],
  ["M9", 174.000, 21.200],
  ["M9", 206.000, 9.200],
  ["M9", 206.000, 15.200],
  ["M9", 206.000, 21.200],
  ["M9", 214.000, 9.200],
  ["M9", 214.000, 15.200],
  ["M9", 214.000, 21.200],
  ["M9", 246.000, 9.200],
  ["M9", 246.000, 15.200],
  ["M9", 246.000, 21.200],
  ["M9", 254.000, 9.200],
  ["M9", 254.000, 15.200],
  ["M9", 254.000, 21.200],
  ["M9", 286.000, 9.200],
  ["M9", 286.000, 15.200],
  ["M9", 286.000, 21.200],
  ["M9", 294.000, 9.200],
  ["M9", 294.000, 15.200],
  ["M9", 294.000, 21.200],
  ["M9", 326.000, 9.200],
  ["M9", 326.000, 15.200],
  ["M9", 326.000, 21.200],
  ["M9", 334.000, 9.200],
  ["M9", 334.000, 15.200],
  ["M9", 334.000, 21.200],
  ["M9", 366.000, 9.200],
  ["M9", 366.000, 15.200],
  ["M9", 366.000, 21.200],
  ["M9", 374.000, 9.200],
  ["M9", 374.000, 15.200],
  ["M9", 374.000, 21.200],
  ["M9", 406.000, 9.200],
  ["M9", 406.000, 15.200],
  ["M9", 406.000, 21.200],
  ["M9", 414.000, 9.200],
  ["M9", 414.000, 15.200],
  ["M9", 414.000, 21.200],
  ["M9", 446.000, 9.200],
  ["M9", 446.000, 15.200],
  ["M9", 446.000, 21.200],
  ["M9", 454.000, 9.200],
  ["M9", 454.000, 15.200],
  ["M9", 454.000, 21.200],
  ["M9", 486.000, 9.200],
  ["M9", 486.000, 15.200],
  ["M9", 486.000, 21.200],
  ["M9", 494.000, 9.200],
  ["M9", 494.000, 15.200],
  ["M9", 494.000, 21.200],
  ["M9", 526.000, 9.200],
  ["M9", 526.000, 15.200],
  ["M9", 526.000, 21.200],
  ["M9", 534.000, 9.200],
  ["M9", 534.000, 15.200],
  ["M9", 534.000, 21.200],
  ["M9", 566.000, 9.200],
  ["M9", 566.000, 15.200],
  ["M9", 566.000, 21.200],
  ["M9", 574.000, 9.200],
  ["M9", 574.000, 15.200],
  ["M9", 574.000, 21.200],
  ["M9", 606.000, 9.200],
  ["M9", 606.000, 15.200],
  ["M9", 606.000, 21.200],
  ["M9", 614.000, 9.200],
  ["M9", 614.000, 15.200],
  ["M9", 614.000, 21.200],
  ["M9", 646.000, 9.200],
  ["M9", 646.000, 15.200],
  ["M9", 646.000, 21.200],
  ["M9", 654.000, 9.200],
  ["M9", 654.000, 15.200],
  ["M9", 654.000, 21.200],
  ["M9", 686.000, 9.200],
  ["M9", 686.000, 15.200],
  ["M9", 686.000, 21.200],
  ["M9", 694.000, 9.200],
  ["M9", 694.000, 15.200],
  ["M9", 694.000, 21.200],
  ["M9", 726.000, 9.200],
  ["M9", 726.000, 15.200],
  ["M9", 726.000, 21.200],
  ["M9", 734.000, 9.200],
  ["M9", 734.000, 15.200],
  ["M9", 734.000, 21.200],
  ["M9", 766.000, 9.200],
  ["M9", 766.000, 15.200],
  ["M9", 766.000, 21.200],
  ["M9", 774.000, 9.200],
  ["M9", 774.000, 15.200],
  ["M9", 774.000, 21.200],
  ["M9", 806.000, 9.200],
  ["M9", 806.000, 15.200],
  ["M9", 806.000, 21.200],
  ["M9", 814.000, 9.200],
  ["M9", 814.000, 15.200],
  ["M9", 814.000, 21.200],
  ["M9", 846.000, 9.200],
  ["M9", 846.000, 15.200],
  ["M9", 846.000, 21.200],
  ["M9", 854.000, 9.200],
  ["M9", 854.000, 15.200],
  ["M9", 854.000, 21.200],
  ["M9", 886.000, 9.200],
  ["M9", 886.000, 15.200],
  ["M9", 886.000, 21.200],
  ["M9", 894.000, 9.200],
  ["M9", 894.000, 15.200],
  ["M9", 894.000, 21.200],
  ["M9", 926.000, 9.200],
  ["M9", 926.000, 15.200],
  ["M9", 926.000, 21.200],
  ["M9", 934.000, 9.200],
  ["M9", 934.000, 15.200],
  ["M9", 934.000, 21.200],
  ["M9", 966.000, 9.200],
  ["M9", 966.000, 15.200],
  ["M9", 966.000, 21.200],
  ["M9", 974.000, 9.200],
  ["M9", 974.000, 15.200],
  ["M9", 974.000, 21.200],
  ["M9", 6.000, 49.200],
  ["M9", 6.000, 55.200],
  ["M9", 6.000, 61.200],
  ["M9", 14.000, 49.200],
  ["M9", 14.000, 55.200],
  ["M9", 14.000, 61.200],
  ["M9", 46.000, 49.200],
  ["M9", 46.000, 55.200],
  ["M9", 46.000, 61.200],
  ["M9", 54.000, 49.200],
  ["M9", 54.000, 55.200],
  ["M9", 54.000, 61.200],
  ["M9", 86.000, 49.200],
  ["M9", 86.000, 55.200],
  ["M9", 86.000, 61.200],
  ["M9", 94.000, 49.200],
  ["M9", 94.000, 55.200],
  ["M9", 94.000, 61.200],
  ["M9", 126.000, 49.200],
  ["M9", 126.000, 55.200],
  ["M9", 126.000, 61.200],
  ["M9", 134.000, 49.200],
  ["M9", 134.000, 55.200],
  ["M9", 134.000, 61.200],
  ["M9", 166.000, 49.200],
  ["M9", 166.000, 55.200],
  ["M9", 166.000, 61.200],
  ["M9", 174.000, 49.200],
  ["M9", 174.000, 55.200],
  ["M9", 174.000, 61.200],
  ["M9", 206.000, 49.200],
  ["M9", 206.000, 55.200],
  ["M9", 206.000, 61.200],
  ["M9", 214.000, 49.200],
  ["M9", 214.000, 55.200],
  ["M9", 214.000, 61.200],
  ["M9", 246.000, 49.200],
  ["M9", 246.000, 55.200],
  ["M9", 246.000, 61.200],
  ["M9", 254.000, 49.200],
  ["M9", 254.000, 55.200],
  ["M9", 254.000, 61.200],
  ["M9", 286.000, 49.200],
  ["M9", 286.000, 55.200],
  ["M9", 286.000, 61.200],
  ["M9", 294.000, 49.200],
  ["M9", 294.000, 55.200],
  ["M9", 294.000, 61.200],
  ["M9", 326.000, 49.200],
  ["M9", 326.000, 55.200],
  ["M9", 326.000, 61.200],
  ["M9", 334.000, 49.200],
  ["M9", 334.000, 55.200],
  ["M9", 334.000, 61.200],
  ["M9", 366.000, 49.200],
  ["M9", 366.000, 55.200],
  ["M9", 366.000, 61.200],
  ["M9", 374.000, 49.200],
  ["M9", 374.000, 55.200],
  ["M9", 374.000, 61.200],
  ["M9", 406.000, 49.200],
  ["M9", 406.000, 55.200],
  ["M9", 406.000, 61.200],
  ["M9", 414.000, 49.200],
  ["M9", 414.000, 55.200],
  ["M9", 414.000, 61.200],
  ["M9", 446.000, 49.200],
  ["M9", 446.000, 55.200],
  ["M9", 446.000, 61.200],
  ["M9", 454.000, 49.200],
  ["M9", 454.000, 55.200],
  ["M9", 454.000, 61.200],
  ["M9", 486.000, 49.200],
  ["M9", 486.000, 55.200],
  ["M9", 486.000, 61.200],
  ["M9", 494.000, 49.200],
  ["M9", 494.000, 55.200],
  ["M9", 494.000, 61.200],
  ["M9", 526.000, 49.200],
  ["M9", 526.000, 55.200],
  ["M9", 526.000, 61.200],
  ["M9", 534.000, 49.200],
  ["M9", 534.000, 55.200],
  ["M9", 534.000, 61.200],
  ["M9", 566.000, 49.200],
  ["M9", 566.000, 55.200],
  ["M9", 566.000, 61.200],
  ["M9", 574.000, 49.200],
  ["M9", 574.000, 55.200],
  ["M9", 574.000, 61.200],
  ["M9", 606.000, 49.200],
  ["M9", 606.000, 55.200],
  ["M9", 606.000, 61.200],
  ["M9", 614.000, 49.200],
  ["M9", 614.000, 55.200],
  ["M9", 614.000, 61.200],
  ["M9", 646.000, 49.200],
  ["M9", 646.000, 55.200],
  ["M9", 646.000, 61.200],
  ["M9", 654.000, 49.200],
  ["M9", 654.000, 55.200],
  ["M9", 654.000, 61.200],
  ["M9", 686.000, 49.200],
  ["M9", 686.000, 55.200],
  ["M9", 686.000, 61.200],
  ["M9", 694.000, 49.200],
  ["M9", 694.000, 55.200],
  ["M9", 694.000, 61.200],
  ["M9", 726.000, 49.200],
  ["M9", 726.000, 55.200],
  ["M9", 726.000, 61.200],
  ["M9", 734.000, 49.200],
  ["M9", 734.000, 55.200],
  ["M9", 734.000, 61.200],
  ["M9", 766.000, 49.200],
  ["M9", 766.000, 55.200],
  ["M9", 766.000, 61.200],
  ["M9", 774.000, 49.200],
  ["M9", 774.000, 55.200],
  ["M9", 774.000, 61.200],
  ["M9", 806.000, 49.200],
  ["M9", 806.000, 55.200],
  ["M9", 806.000, 61.200],
  ["M9", 814.000, 49.200],
  ["M9", 814.000, 55.200],
  ["M9", 814.000, 61.200],
  ["M9", 846.000, 49.200],
  ["M9", 846.000, 55.200],
  ["M9", 846.000, 61.200],
  ["M9", 854.000, 49.200],
  ["M9", 854.000, 55.200],
  ["M9", 854.000, 61.200],
  ["M9", 886.000, 49.200],
  ["M9", 886.000, 55.200],
  ["M9", 886.000, 61.200],
  ["M9", 894.000, 49.200],
  ["M9", 894.000, 55.200],
  ["M9", 894.000, 61.200],
  ["M9", 926.000, 49.200],
  ["M9", 926.000, 55.200],
  ["M9", 926.000, 61.200],
  ["M9", 934.000, 49.200],
  ["M9", 934.000, 55.200],
  ["M9", 934.000, 61.200],
  ["M9", 966.000, 49.200],
  ["M9", 966.000, 55.200],
  ["M9", 966.000, 61.200],
  ["M9", 974.000, 49.200],
  ["M9", 974.000, 55.200],
  ["M9", 974.000, 61.200],
  ["M9", 6.000, 89.200],
  ["M9", 6.000, 95.200],
  ["M9", 6.000, 101.200],
  ["M9", 14.000, 89.200],
  ["M9", 14.000, 95.200],
  ["M9", 14.000, 101.200],
  ["M9", 46.000, 89.200],
  ["M9", 46.000, 95.200],
  ["M9", 46.000, 101.200],
  ["M9", 54.000, 89.200],
  ["M9", 54.000, 95.200],
  ["M9", 54.000, 101.200],
  ["M9", 86.000, 89.200],
  ["M9", 86.000, 95.200],
  ["M9", 86.000, 101.200],
  ["M9", 94.000, 89.200],
  ["M9", 94.000, 95.200],
  ["M9", 94.000, 101.200],
  ["M9", 126.000, 89.200],
  ["M9", 126.000, 95.200],
  ["M9", 126.000, 101.200],
  ["M9", 134.000, 89.200],
  ["M9", 134.000, 95.200],
  ["M9", 134.000, 101.200],
  ["M9", 166.000, 89.200],
  ["M9", 166.000, 95.200],
  ["M9", 166.000, 101.200],
  ["M9", 174.000, 89.200],
  ["M9", 174.000, 95.200],
  ["M9", 174.000, 101.200],
  ["M9", 206.000, 89.200],
  ["M9", 206.000, 95.200],
  ["M9", 206.000, 101.200],
  ["M9", 214.000, 89.200],
  ["M9", 214.000, 95.200],
  ["M9", 214.000, 101.200],
  ["M9", 246.000, 89.200],
  ["M9", 246.000, 95.200],
  ["M9", 246.000, 101.200],
  ["M9", 254.000, 89.200],
  ["M9", 254.000, 95.200],
  ["M9", 254.000, 101.200],
  ["M9", 286.000, 89.200],
  ["M9", 286.000, 95.200],
  ["M9", 286.000, 101.200],
  ["M9", 294.000, 89.200],
  ["M9", 294.000, 95.200],
  ["M9", 294.000, 101.200],
  ["M9", 326.000, 89.200],
  ["M9", 326.000, 95.200],
  ["M9", 326.000, 101.200],
  ["M9", 334.000, 89.200],
  ["M9", 334.000, 95.200],
  ["M9", 334.000, 101.200],
  ["M9", 366.000, 89.200],
  ["M9", 366.000, 95.200],
  ["M9", 366.000, 101.200],
  ["M9", 374.000, 89.200],
  ["M9", 374.000, 95.200],
  ["M9", 374.000, 101.200],
  ["M9", 406.000, 89.200],
  ["M9", 406.000, 95.200],
  ["M9", 406.000, 101.200],
  ["M9", 414.000, 89.200],
  ["M9", 414.000, 95.200],
  ["M9", 414.000, 101.200],
  ["M9", 446.000, 89.200],
  ["M9", 446.000, 95.200],
  ["M9", 446.000, 101.200],
  ["M9", 454.000, 89.200],
  ["M9", 454.000, 95.200],
  ["M9", 454.000, 101.200],
  ["M9", 486.000, 89.200],
  ["M9", 486.000, 95.200],
  ["M9", 486.000, 101.200],
  ["M9", 494.000, 89.200],
  ["M9", 494.000, 95.200],
  ["M9", 494.000, 101.200],
  ["M9", 526.000, 89.200],
  ["M9", 526.000, 95.200],
  ["M9", 526.000, 101.200],
  ["M9", 534.000, 89.200],
  ["M9", 534.000, 95.200],
  ["M9", 534.000, 101.200],
  ["M9", 566.000, 89.200],
  ["M9", 566.000, 95.200],
  ["M9", 566.000, 101.200],
  ["M9", 574.000, 89.200],
  ["M9", 574.000, 95.200],
  ["M9", 574.000, 101.200],
  ["M9", 606.000, 89.200],
  ["M9", 606.000, 95.200],
  ["M9", 606.000, 101.200],
  ["M9", 614.000, 89.200],
  ["M9", 614.000, 95.200],
  ["M9", 614.000, 101.200],
  ["M9", 646.000, 89.200],
  ["M9", 646.000, 95.200],
  ["M9", 646.000, 101.200],
  ["M9", 654.000, 89.200],
  ["M9", 654.000, 95.200],
  ["M9", 654.000, 101.200],
  ["M9", 686.000, 89.200],
  ["M9", 686.000, 95.200],
  ["M9", 686.000, 101.200],
  ["M9", 694.000, 89.200],
  ["M9", 694.000, 95.200],
  ["M9", 694.000, 101.200],
  ["M9", 726.000, 89.200],
  ["M9", 726.000, 95.200],
  ["M9", 726.000, 101.200],
  ["M9", 734.000, 89.200],
  ["M9", 734.000, 95.200],
  ["M9", 734.000, 101.200],
  ["M9", 766.000, 89.200],
  ["M9", 766.000, 95.200],
  ["M9", 766.000, 101.200],
  ["M9", 774.000, 89.200],
  ["M9", 774.000, 95.200],
  ["M9", 774.000, 101.200],
  ["M9", 806.000, 89.200],
  ["M9", 806.000, 95.200],
  ["M9", 806.000, 101.200],
  ["M9", 814.000, 89.200],
  ["M9", 814.000, 95.200],
  ["M9", 814.000, 101.200],
  ["M9", 846.000, 89.200],
  ["M9", 846.000, 95.200],
  ["M9", 846.000, 101.200],
  ["M9", 854.000, 89.200],
  ["M9", 854.000, 95.200],
  ["M9", 854.000, 101.200],
  ["M9", 886.000, 89.200],
  ["M9", 886.000, 95.200],
  ["M9", 886.000, 101.200],
  ["M9", 894.000, 89.200],
  ["M9", 894.000, 95.200],
  ["M9", 894.000, 101.200],
  ["M9", 926.000, 89.200],
  ["M9", 926.000, 95.200],
  ["M9", 926.000, 101.200],
  ["M9", 934.000, 89.200],
  ["M9", 934.000, 95.200],
  ["M9", 934.000, 101.200],
  ["M9", 966.000, 89.200],
  ["M9", 966.000, 95.200],
  ["M9", 966.000, 101.200],
  ["M9", 974.000, 89.200],
  ["M9", 974.000, 95.200],
  ["M9", 974.000, 101.200],
  ["M9", 6.000, 129.200],
  ["M9", 6.000, 135.200],
  ["M9", 6.000, 141.200],
  ["M9", 14.000, 129.200],
  ["M9", 14.000, 135.200],
  ["M9", 14.000, 141.200],
  ["M9", 46.000, 129.200],
  ["M9", 46.000, 135.200],
  ["M9", 46.000, 141.200],
  ["M9", 54.000, 129.200],
  ["M9", 54.000, 135.200],
  ["M9", 54.000, 141.200],
  ["M9", 86.000, 129.200],
  ["M9", 86.000, 135.200],
  ["M9", 86.000, 141.200],
  ["M9", 94.000, 129.200],
  ["M9", 94.000, 135.200],
  ["M9", 94.000, 141.200],
  ["M9", 126.000, 129.200],
  ["M9", 126.000, 135.200],
  ["M9", 126.000, 141.200],
  ["M9", 134.000, 129.200],
  ["M9", 134.000, 135.200],
  ["M9", 134.000, 141.200],
  ["M9", 166.000, 129.200],
  ["M9", 166.000, 135.200],
  ["M9", 166.000, 141.200],
  ["M9", 174.000, 129.200],
  ["M9", 174.000, 135.200],
  ["M9", 174.000, 141.200],
  ["M9", 206.000, 129.200],
  ["M9", 206.000, 135.200],
  ["M9", 206.000, 141.200],
  ["M9", 214.000, 129.200],
  ["M9", 214.000, 135.200],
  ["M9", 214.000, 141.200],
  ["M9", 246.000, 129.200],
  ["M9", 246.000, 135.200],
  ["M9", 246.000, 141.200],
  ["M9", 254.000, 129.200],
  ["M9", 254.000, 135.200],
  ["M9", 254.000, 141.200],
  ["M9", 286.000, 129.200],
  ["M9", 286.000, 135.200],
  ["M9", 286.000, 141.200],
  ["M9", 294.000, 129.200],
  ["M9", 294.000, 135.200],
  ["M9", 294.000, 141.200],
  ["M9", 326.000, 129.200],
  ["M9", 326.000, 135.200],
  ["M9", 326.000, 141.200],
  ["M9", 334.000, 129.200],
  ["M9", 334.000, 135.200],
  ["M9", 334.000, 141.200],
  ["M9", 366.000, 129.200],
  ["M9", 366.000, 135.200],
  ["M9", 366.000, 141.200],
  ["M9", 374.000, 129.200],
  ["M9", 374.000, 135.200],
  ["M9", 374.000, 141.200],
  ["M9", 406.000, 129.200],
  ["M9", 406.000, 135.200],
  ["M9", 406.000, 141.200],
  ["M9", 414.000, 129.200],
  ["M9", 414.000, 135.200],
  ["M9", 414.000, 141.200],
  ["M9", 446.000, 129.200],
  ["M9", 446.000, 135.200],
  ["M9", 446.000, 141.200],
  ["M9", 454.000, 129.200],
  ["M9", 454.000, 135.200],
  ["M9", 454.000, 141.200],
  ["M9", 486.000, 129.200],
  ["M9", 486.000, 135.200],
  ["M9", 486.000, 141.200],
  ["M9", 494.000, 129.200],
  ["M9", 494.000, 135.200],
  ["M9", 494.000, 141.200],
  ["M9", 526.000, 129.200],
  ["M9", 526.000, 135.200],
  ["M9", 526.000, 141.200],
  ["M9", 534.000, 129.200],
  ["M9", 534.000, 135.200],
  ["M9", 534.000, 141.200],
  ["M9", 566.000, 129.200],
  ["M9", 566.000, 135.200],
  ["M9", 566.000, 141.200],
  ["M9", 574.000, 129.200],
  ["M9", 574.000, 135.200],
  ["M9", 574.000, 141.200],
  ["M9", 606.000, 129.200],
  ["M9", 606.000, 135.200],
  ["M9", 606.000, 141.200],
  ["M9", 614.000, 129.200],
  ["M9", 614.000, 135.200],
  ["M9", 614.000, 141.200],
  ["M9", 646.000, 129.200],
  ["M9", 646.000, 135.200],
  ["M9", 646.000, 141.200],
  ["M9", 654.000, 129.200],
  ["M9", 654.000, 135.200],
  ["M9", 654.000, 141.200],
  ["M9", 686.000, 129.200],
  ["M9", 686.000, 135.200],
  ["M9", 686.000, 141.200],
  ["M9", 694.000, 129.200],
  ["M9", 694.000, 135.200],
  ["M9", 694.000, 141.200],
  ["M9", 726.000, 129.200],
  ["M9", 726.000, 135.200],
  ["M9", 726.000, 141.200],
  ["M9", 734.000, 129.200],
  ["M9", 734.000, 135.200],
  ["M9", 734.000, 141.200],
  ["M9", 766.000, 129.200],
  ["M9", 766.000, 135.200],
  ["M9", 766.000, 141.200],
  ["M9", 774.000, 129.200],
  ["M9", 774.000, 135.200],
  ["M9", 774.000, 141.200],
  ["M9", 806.000, 129.200],
  ["M9", 806.000, 135.200],
  ["M9", 806.000, 141.200],
  ["M9", 814.000, 129.200],
  ["M9", 814.000, 135.200],
  ["M9", 814.000, 141.200],
  ["M9", 846.000, 129.200],
  ["M9", 846.000, 135.200],
  ["M9", 846.000, 141.200],
  ["M9", 854.000, 129.200],
  ["M9", 854.000, 135.200],
  ["M9", 854.000, 141.200],
  ["M9", 886.000, 129.200],
  ["M9", 886.000, 135.200],
  ["M9", 886.000, 141.200],
  ["M9", 894.000, 129.200],
  ["M9", 894.000, 135.200],
  ["M9", 894.000, 141.200],
  ["M9", 926.000, 129.200],
  ["M9", 926.000, 135.200],
  ["M9", 926.000, 141.200],
  ["M9", 934.000, 129.200],
  ["M9", 934.000, 135.200],
  ["M9", 934.000, 141.200],
  ["M9", 966.000, 129.200],
  ["M9", 966.000, 135.200],
  ["M9", 966.000, 141.200],
  ["M9", 974.000, 129.200],
  ["M9", 974.000, 135.200],
  ["M9", 974.000, 141.200],
]
sources.VSS = [
  ["M9", 26.000, 29.200],
  ["M9", 26.000, 35.200],
  ["M9", 26.000, 41.200],
  ["M9", 34.000, 29.200],
  ["M9", 34.000, 35.200],
  ["M9", 34.000, 41.200],
  ["M9", 66.000, 29.200],
  ["M9", 66.000, 35.200],
  ["M9", 66.000, 41.200],
  ["M9", 74.000, 29.200],
  ["M9", 74.000, 35.200],
  ["M9", 74.000, 41.200],
  ["M9", 106.000, 29.200],
  ["M9", 106.000, 35.200],
  ["M9", 106.000, 41.200],
  ["M9", 114.000, 29.200],
  ["M9", 114.000, 35.200],
  ["M9", 114.000, 41.200],
  ["M9", 146.000, 29.200],
  ["M9", 146.000, 35.200],
  ["M9", 146.000, 41.200],
  ["M9", 154.000, 29.200],
  ["M9", 154.000, 35.200],
  ["M9", 154.000, 41.200],
  ["M9", 186.000, 29.200],
  ["M9", 186.000, 35.200],
  ["M9", 186.000, 41.200],
  ["M9", 194.000, 29.200],
  ["M9", 194.000, 35.200],
  ["M9", 194.000, 41.200],
  ["M9", 226.000, 29.200],
  ["M9", 226.000, 35.200],
  ["M9", 226.000, 41.200],
  ["M9", 234.000, 29.200],
  ["M9", 234.000, 35.200],
  ["M9", 234.000, 41.200],
  ["M9", 266.000, 29.200],
  ["M9", 266.000, 35.200],
  ["M9", 266.000, 41.200],
  ["M9", 274.000, 29.200],
  ["M9", 274.000, 35.200],
  ["M9", 274.000, 41.200],
  ["M9", 306.000, 29.200],
  ["M9", 306.000, 35.200],
  ["M9", 306.000, 41.200],
  ["M9", 314.000, 29.200],
  ["M9", 314.000, 35.200],
  ["M9", 314.000, 41.200],
  ["M9", 346.000, 29.200],
  ["M9", 346.000, 35.200],
  ["M9", 346.000, 41.200],
  ["M9", 354.000, 29.200],
  ["M9", 354.000, 35.200],
  ["M9", 354.000, 41.200],
  ["M9", 386.000, 29.200],
  ["M9", 386.000, 35.200],
  ["M9", 386.000, 41.200],
  ["M9", 394.000, 29.200],
  ["M9", 394.000, 35.200],
  ["M9", 394.000, 41.200],
  ["M9", 426.000, 29.200],
  ["M9", 426.000, 35.200],
  ["M9", 426.000, 41.200],
  ["M9", 434.000, 29.200],
  ["M9", 434.000, 35.200],
  ["M9", 434.000, 41.200],
  ["M9", 466.000, 29.200],
  ["M9", 466.000, 35.200],
  ["M9", 466.000, 41.200],
  ["M9", 474.000, 29.200],
  ["M9", 474.000, 35.200],
  ["M9", 474.000, 41.200],
  ["M9", 506.000, 29.200],
  ["M9", 506.000, 35.200],
  ["M9", 506.000, 41.200],
  ["M9", 514.000, 29.200],
  ["M9", 514.000, 35.200],
  ["M9", 514.000, 41.200],
  ["M9", 546.000, 29.200],
  ["M9", 546.000, 35.200],
  ["M9", 546.000, 41.200],
  ["M9", 554.000, 29.200],
  ["M9", 554.000, 35.200],
  ["M9", 554.000, 41.200],
  ["M9", 586.000, 29.200],
  ["M9", 586.000, 35.200],
  ["M9", 586.000, 41.200],
  ["M9", 594.000, 29.200],
  ["M9", 594.000, 35.200],
  ["M9", 594.000, 41.200],
  ["M9", 626.000, 29.200],
  ["M9", 626.000, 35.200],
  ["M9", 626.000, 41.200],
  ["M9", 634.000, 29.200],
  ["M9", 634.000, 35.200],
  ["M9", 634.000, 41.200],
  ["M9", 666.000, 29.200],
  ["M9", 666.000, 35.200],
  ["M9", 666.000, 41.200],
  ["M9", 674.000, 29.200],
  ["M9", 674.000, 35.200],
  ["M9", 674.000, 41.200],
  ["M9", 706.000, 29.200],
  ["M9", 706.000, 35.200],
  ["M9", 706.000, 41.200],
  ["M9", 714.000, 29.200],
  ["M9", 714.000, 35.200],
  ["M9", 714.000, 41.200],
  ["M9", 746.000, 29.200],
  ["M9", 746.000, 35.200],
  ["M9", 746.000, 41.200],
  ["M9", 754.000, 29.200],
  ["M9", 754.000, 35.200],
  ["M9", 754.000, 41.200],
  ["M9", 786.000, 29.200],
  ["M9", 786.000, 35.200],
  ["M9", 786.000, 41.200],
  ["M9", 794.000, 29.200],
  ["M9", 794.000, 35.200],
  ["M9", 794.000, 41.200],
  ["M9", 826.000, 29.200],
  ["M9", 826.000, 35.200],
  ["M9", 826.000, 41.200],
  ["M9", 834.000, 29.200],
  ["M9", 834.000, 35.200],
  ["M9", 834.000, 41.200],
  ["M9", 866.000, 29.200],
  ["M9", 866.000, 35.200],
  ["M9", 866.000, 41.200],
  ["M9", 874.000, 29.200],
  ["M9", 874.000, 35.200],
  ["M9", 874.000, 41.200],
  ["M9", 906.000, 29.200],
  ["M9", 906.000, 35.200],
  ["M9", 906.000, 41.200],
  ["M9", 914.000, 29.200],
  ["M9", 914.000, 35.200],
  ["M9", 914.000, 41.200],
  ["M9", 946.000, 29.200],
  ["M9", 946.000, 35.200],
  ["M9", 946.000, 41.200],
  ["M9", 954.000, 29.200],
  ["M9", 954.000, 35.200],
  ["M9", 954.000, 41.200],
  ["M9", 986.000, 29.200],
  ["M9", 986.000, 35.200],
  ["M9", 986.000, 41.200],
  ["M9", 994.000, 29.200],
  ["M9", 994.000, 35.200],
  ["M9", 994.000, 41.200],
  ["M9", 26.000, 69.200],
  ["M9", 26.000, 75.200],
  ["M9", 26.000, 81.200],
  ["M9", 34.000, 69.200],
  ["M9", 34.000, 75.200],
  ["M9", 34.000, 81.200],
  ["M9", 66.000, 69.200],
  ["M9", 66.000, 75.200],
  ["M9", 66.000, 81.200],
  ["M9", 74.000, 69.200],
  ["M9", 74.000, 75.200],
  ["M9", 74.000, 81.200],
  ["M9", 106.000, 69.200],
  ["M9", 106.000, 75.200],
  ["M9", 106.000, 81.200],
  ["M9", 114.000, 69.200],
  ["M9", 114.000, 75.200],
  ["M9", 114.000, 81.200],
  ["M9", 146.000, 69.200],
  ["M9", 146.000, 75.200],
  ["M9", 146.000, 81.200],
  ["M9", 154.000, 69.200],
  ["M9", 154.000, 75.200],
  ["M9", 154.000, 81.200],
  ["M9", 186.000, 69.200],
  ["M9", 186.000, 75.200],
  ["M9", 186.000, 81.200],
  ["M9", 194.000, 69.200],
  ["M9", 194.000, 75.200],
  ["M9", 194.000, 81.200],
  ["M9", 226.000, 69.200],
  ["M9", 226.000, 75.200],
  ["M9", 226.000, 81.200],
  ["M9", 234.000, 69.200],
  ["M9", 234.000, 75.200],
  ["M9", 234.000, 81.200],
  ["M9", 266.000, 69.200],
  ["M9", 266.000, 75.200],
  ["M9", 266.000, 81.200],
  ["M9", 274.000, 69.200],
  ["M9", 274.000, 75.200],
  ["M9", 274.000, 81.200],
  ["M9", 306.000, 69.200],
  ["M9", 306.000, 75.200],
  ["M9", 306.000, 81.200],
  ["M9", 314.000, 69.200],
  ["M9", 314.000, 75.200],
  ["M9", 314.000, 81.200],
  ["M9", 346.000, 69.200],
  ["M9", 346.000, 75.200],
  ["M9", 346.000, 81.200],
  ["M9", 354.000, 69.200],
  ["M9", 354.000, 75.200],
  ["M9", 354.000, 81.200],
  ["M9", 386.000, 69.200],
  ["M9", 386.000, 75.200],
  ["M9", 386.000, 81.200],
  ["M9", 394.000, 69.200],
  ["M9", 394.000, 75.200],
  ["M9", 394.000, 81.200],
  ["M9", 426.000, 69.200],
  ["M9", 426.000, 75.200],
  ["M9", 426.000, 81.200],
  ["M9", 434.000, 69.200],
  ["M9", 434.000, 75.200],
  ["M9", 434.000, 81.200],
  ["M9", 466.000, 69.200],
  ["M9", 466.000, 75.200],
  ["M9", 466.000, 81.200],
  ["M9", 474.000, 69.200],
  ["M9", 474.000, 75.200],
  ["M9", 474.000, 81.200],
  ["M9", 506.000, 69.200],
  ["M9", 506.000, 75.200],
  ["M9", 506.000, 81.200],
  ["M9", 514.000, 69.200],
  ["M9", 514.000, 75.200],
  ["M9", 514.000, 81.200],
  ["M9", 546.000, 69.200],
  ["M9", 546.000, 75.200],
  ["M9", 546.000, 81.200],
  ["M9", 554.000, 69.200],
  ["M9", 554.000, 75.200],
  ["M9", 554.000, 81.200],
  ["M9", 586.000, 69.200],
  ["M9", 586.000, 75.200],
  ["M9", 586.000, 81.200],
  ["M9", 594.000, 69.200],
  ["M9", 594.000, 75.200],
  ["M9", 594.000, 81.200],
  ["M9", 626.000, 69.200],
  ["M9", 626.000, 75.200],
  ["M9", 626.000, 81.200],
  ["M9", 634.000, 69.200],
  ["M9", 634.000, 75.200],
  ["M9", 634.000, 81.200],
  ["M9", 666.000, 69.200],
  ["M9", 666.000, 75.200],
  ["M9", 666.000, 81.200],
  ["M9", 674.000, 69.200],
  ["M9", 674.000, 75.200],
  ["M9", 674.000, 81.200],
  ["M9", 706.000, 69.200],
  ["M9", 706.000, 75.200],
  ["M9", 706.000, 81.200],
  ["M9", 714.000, 69.200],
  ["M9", 714.000, 75.200],
  ["M9", 714.000, 81.200],
  ["M9", 746.000, 69.200],
  ["M9", 746.000, 75.200],
  ["M9", 746.000, 81.200],
  ["M9", 754.000, 69.200],
  ["M9", 754.000, 75.200],
  ["M9", 754.000, 81.200],
  ["M9", 786.000, 69.200],
  ["M9", 786.000, 75.200],
  ["M9", 786.000, 81.200],
  ["M9", 794.000, 69.200],
  ["M9", 794.000, 75.200],
  ["M9", 794.000, 81.200],
  ["M9", 826.000, 69.200],
  ["M9", 826.000, 75.200],
  ["M9", 826.000, 81.200],
  ["M9", 834.000, 69.200],
  ["M9", 834.000, 75.200],
  ["M9", 834.000, 81.200],
  ["M9", 866.000, 69.200],
  ["M9", 866.000, 75.200],
  ["M9", 866.000, 81.200],
  ["M9", 874.000, 69.200],
  ["M9", 874.000, 75.200],
  ["M9", 874.000, 81.200],
  ["M9", 906.000, 69.200],
  ["M9", 906.000, 75.200],
  ["M9", 906.000, 81.200],
  ["M9", 914.000, 69.200],
  ["M9", 914.000, 75.200],
  ["M9", 914.000, 81.200],
  ["M9", 946.000, 69.200],
  ["M9", 946.000, 75.200],
  ["M9", 946.000, 81.200],
  ["M9", 954.000, 69.200],
  ["M9", 954.000, 75.200],
  ["M9", 954.000, 81.200],
  ["M9", 986.000, 69.200],
  ["M9", 986.000, 75.200],
  ["M9", 986.000, 81.200],
  ["M9", 994.000, 69.200],
  ["M9", 994.000, 75.200],
  ["M9", 994.000, 81.200],
  ["M9", 26.000, 109.200],
  ["M9", 26.000, 115.200],
  ["M9", 26.000, 121.200],
  ["M9", 34.000, 109.200],
  ["M9", 34.000, 115.200],
  ["M9", 34.000, 121.200],
  ["M9", 66.000, 109.200],
  ["M9", 66.000, 115.200],
  ["M9", 66.000, 121.200],
  ["M9", 74.000, 109.200],
  ["M9", 74.000, 115.200],
  ["M9", 74.000, 121.200],
  ["M9", 106.000, 109.200],
  ["M9", 106.000, 115.200],
  ["M9", 106.000, 121.200],
  ["M9", 114.000, 109.200],
  ["M9", 114.000, 115.200],
  ["M9", 114.000, 121.200],
  ["M9", 146.000, 109.200],
  ["M9", 146.000, 115.200],
  ["M9", 146.000, 121.200],
  ["M9", 154.000, 109.200],
  ["M9", 154.000, 115.200],
  ["M9", 154.000, 121.200],
  ["M9", 186.000, 109.200],
  ["M9", 186.000, 115.200],
  ["M9", 186.000, 121.200],
  ["M9", 194.000, 109.200],
  ["M9", 194.000, 115.200],
  ["M9", 194.000, 121.200],
  ["M9", 226.000, 109.200],
  ["M9", 226.000, 115.200],
  ["M9", 226.000, 121.200],
  ["M9", 234.000, 109.200],
  ["M9", 234.000, 115.200],
  ["M9", 234.000, 121.200],
  ["M9", 266.000, 109.200],
  ["M9", 266.000, 115.200],
  ["M9", 266.000, 121.200],
  ["M9", 274.000, 109.200],
  ["M9", 274.000, 115.200],
  ["M9", 274.000, 121.200],
  ["M9", 306.000, 109.200],
  ["M9", 306.000, 115.200],
  ["M9", 306.000, 121.200],
  ["M9", 314.000, 109.200],
  ["M9", 314.000, 115.200],
  ["M9", 314.000, 121.200],
  ["M9", 346.000, 109.200],
  ["M9", 346.000, 115.200],
  ["M9", 346.000, 121.200],
  ["M9", 354.000, 109.200],
  ["M9", 354.000, 115.200],
  ["M9", 354.000, 121.200],
  ["M9", 386.000, 109.200],
  ["M9", 386.000, 115.200],
  ["M9", 386.000, 121.200],
  ["M9", 394.000, 109.200],
  ["M9", 394.000, 115.200],
  ["M9", 394.000, 121.200],
  ["M9", 426.000, 109.200],
  ["M9", 426.000, 115.200],
  ["M9", 426.000, 121.200],
  ["M9", 434.000, 109.200],
  ["M9", 434.000, 115.200],
  ["M9", 434.000, 121.200],
  ["M9", 466.000, 109.200],
  ["M9", 466.000, 115.200],
  ["M9", 466.000, 121.200],
  ["M9", 474.000, 109.200],
  ["M9", 474.000, 115.200],
  ["M9", 474.000, 121.200],
  ["M9", 506.000, 109.200],
  ["M9", 506.000, 115.200],
  ["M9", 506.000, 121.200],
  ["M9", 514.000, 109.200],
  ["M9", 514.000, 115.200],
  ["M9", 514.000, 121.200],
  ["M9", 546.000, 109.200],
  ["M9", 546.000, 115.200],
  ["M9", 546.000, 121.200],
  ["M9", 554.000, 109.200],
  ["M9", 554.000, 115.200],
  ["M9", 554.000, 121.200],
  ["M9", 586.000, 109.200],
  ["M9", 586.000, 115.200],
  ["M9", 586.000, 121.200],
  ["M9", 594.000, 109.200],
  ["M9", 594.000, 115.200],
  ["M9", 594.000, 121.200],
  ["M9", 626.000, 109.200],
  ["M9", 626.000, 115.200],
  ["M9", 626.000, 121.200],
  ["M9", 634.000, 109.200],
  ["M9", 634.000, 115.200],
  ["M9", 634.000, 121.200],
  ["M9", 666.000, 109.200],
  ["M9", 666.000, 115.200],
  ["M9", 666.000, 121.200],
  ["M9", 674.000, 109.200],
  ["M9", 674.000, 115.200],
  ["M9", 674.000, 121.200],
  ["M9", 706.000, 109.200],
  ["M9", 706.000, 115.200],
  ["M9", 706.000, 121.200],
  ["M9", 714.000, 109.200],
  ["M9", 714.000, 115.200],
  ["M9", 714.000, 121.200],
  ["M9", 746.000, 109.200],
  ["M9", 746.000, 115.200],
  ["M9", 746.000, 121.200],
  ["M9", 754.000, 109.200],
  ["M9", 754.000, 115.200],
  ["M9", 754.000, 121.200],
  ["M9", 786.000, 109.200],
  ["M9", 786.000, 115.200],
  ["M9", 786.000, 121.200],
  ["M9", 794.000, 109.200],
  ["M9", 794.000, 115.200],
  ["M9", 794.000, 121.200],
  ["M9", 826.000, 109.200],
  ["M9", 826.000, 115.200],
  ["M9", 826.000, 121.200],
  ["M9", 834.000, 109.200],
  ["M9", 834.000, 115.200],
  ["M9", 834.000, 121.200],
  ["M9", 866.000, 109.200],
  ["M9", 866.000, 115.200],
  ["M9", 866.000, 121.200],
  ["M9", 874.000, 109.200],
  ["M9", 874.000, 115.200],
  ["M9", 874.000, 121.200],
  ["M9", 906.000, 109.200],
  ["M9", 906.000, 115.200],
  ["M9", 906.000, 121.200],
  ["M9", 914.000, 109.200],
  ["M9", 914.000, 115.200],
  ["M9", 914.000, 121.200],
  ["M9", 946.000, 109.200],
  ["M9", 946.000, 115.200],
  ["M9", 946.000, 121.200],
  ["M9", 954.000, 109.200],
  ["M9", 954.000, 115.200],
  ["M9", 954.000, 121.200],
  ["M9", 986.000, 109.200],
  ["M9", 986.000, 115.200],
  ["M9", 986.000, 121.200],
  ["M9", 994.000, 109.200],
  ["M9", 994.000, 115.200],
  ["M9", 994.000, 121.200],
  ["M9", 26.000, 149.200],
  ["M9", 26.000, 155.200],
  ["M9", 26.000, 161.200],
  ["M9", 34.000, 149.200],
  ["M9", 34.000, 155.200],
  ["M9", 34.000, 161.200],
  ["M9", 66.000, 149.200],
  ["M9", 66.000, 155.200],
  ["M9", 66.000, 161.200],
  ["M9", 74.000, 149.200],
  ["M9", 74.000, 155.200],
  ["M9", 74.000, 161.200],
  ["M9", 106.000, 149.200],
  ["M9", 106.000, 155.200],
  ["M9", 106.000, 161.200],
  ["M9", 114.000, 149.200],
  ["M9", 114.000, 155.200],
  ["M9", 114.000, 161.200],
  ["M9", 146.000, 149.200],
  ["M9", 146.000, 155.200],
  ["M9", 146.000, 161.200],
  ["M9", 154.000, 149.200],
  ["M9", 154.000, 155.200],
  ["M9", 154.000, 161.200],
  ["M9", 186.000, 149.200],
  ["M9", 186.000, 155.200],
  ["M9", 186.000, 161.200],
  ["M9", 194.000, 149.200],
  ["M9", 194.000, 155.200],
  ["M9", 194.000, 161.200],
  ["M9", 226.000, 149.200],
  ["M9", 226.000, 155.200],
  ["M9", 226.000, 161.200],
  ["M9", 234.000, 149.200],
  ["M9", 234.000, 155.200],
  ["M9", 234.000, 161.200],
  ["M9", 266.000, 149.200],
  ["M9", 266.000, 155.200],
  ["M9", 266.000, 161.200],
  ["M9", 274.000, 149.200],
  ["M9", 274.000, 155.200],
  ["M9", 274.000, 161.200],
  ["M9", 306.000, 149.200],
  ["M9", 306.000, 155.200],
  ["M9", 306.000, 161.200],
  ["M9", 314.000, 149.200],
  ["M9", 314.000, 155.200],
  ["M9", 314.000, 161.200],
  ["M9", 346.000, 149.200],
  ["M9", 346.000, 155.200],
  ["M9", 346.000, 161.200],
  ["M9", 354.000, 149.200],
  ["M9", 354.000, 155.200],
  ["M9", 354.000, 161.200],
  ["M9", 386.000, 149.200],
  ["M9", 386.000, 155.200],
  ["M9", 386.000, 161.200],
  ["M9", 394.000, 149.200],
  ["M9", 394.000, 155.200],
  ["M9", 394.000, 161.200],
  ["M9", 426.000, 149.200],
  ["M9", 426.000, 155.200],
  ["M9", 426.000, 161.200],
  ["M9", 434.000, 149.200],
  ["M9", 434.000, 155.200],
  ["M9", 434.000, 161.200],
  ["M9", 466.000, 149.200],
  ["M9", 466.000, 155.200],
  ["M9", 466.000, 161.200],
  ["M9", 474.000, 149.200],
  ["M9", 474.000, 155.200],
  ["M9", 474.000, 161.200],
  ["M9", 506.000, 149.200],
  ["M9", 506.000, 155.200],
  ["M9", 506.000, 161.200],
  ["M9", 514.000, 149.200],
  ["M9", 514.000, 155.200],
  ["M9", 514.000, 161.200],
  ["M9", 546.000, 149.200],
  ["M9", 546.000, 155.200],
  ["M9", 546.000, 161.200],
  ["M9", 554.000, 149.200],
  ["M9", 554.000, 155.200],
  ["M9", 554.000, 161.200],
  ["M9", 586.000, 149.200],
  ["M9", 586.000, 155.200],
  ["M9", 586.000, 161.200],
  ["M9", 594.000, 149.200],
  ["M9", 594.000, 155.200],
  ["M9", 594.000, 161.200],
  ["M9", 626.000, 149.200],
  ["M9", 626.000, 155.200],
  ["M9", 626.000, 161.200],
  ["M9", 634.000, 149.200],
  ["M9", 634.000, 155.200],
  ["M9", 634.000, 161.200],
  ["M9", 666.000, 149.200],
  ["M9", 666.000, 155.200],
  ["M9", 666.000, 161.200],
  ["M9", 674.000, 149.200],
  ["M9", 674.000, 155.200],
  ["M9", 674.000, 161.200],
  ["M9", 706.000, 149.200],
  ["M9", 706.000, 155.200],
  ["M9", 706.000, 161.200],
  ["M9", 714.000, 149.200],
  ["M9", 714.000, 155.200],
  ["M9", 714.000, 161.200],
  ["M9", 746.000, 149.200],
  ["M9", 746.000, 155.200],
  ["M9", 746.000, 161.200],
  ["M9", 754.000, 149.200],
  ["M9", 754.000, 155.200],
  ["M9", 754.000, 161.200],
  ["M9", 786.000, 149.200],
  ["M9", 786.000, 155.200],
  ["M9", 786.000, 161.200],
  ["M9", 794.000, 149.200],
  ["M9", 794.000, 155.200],
  ["M9", 794.000, 161.200],
  ["M9", 826.000, 149.200],
  ["M9", 826.000, 155.200],
  ["M9", 826.000, 161.200],
  ["M9", 834.000, 149.200],
  ["M9", 834.000, 155.200],
  ["M9", 834.000, 161.200],
  ["M9", 866.000, 149.200],
  ["M9", 866.000, 155.200],
  ["M9", 866.000, 161.200],
  ["M9", 874.000, 149.200],
  ["M9", 874.000, 155.200],
  ["M9", 874.000, 161.200],
  ["M9", 906.000, 149.200],
  ["M9", 906.000, 155.200],
  ["M9", 906.000, 161.200],
  ["M9", 914.000, 149.200],
  ["M9", 914.000, 155.200],
  ["M9", 914.000, 161.200],
  ["M9", 946.000, 149.200],
  ["M9", 946.000, 155.200],
  ["M9", 946.000, 161.200],
  ["M9", 954.000, 149.200],
  ["M9", 954.000, 155.200],
  ["M9", 954.000, 161.200],
  ["M9", 986.000, 149.200],
  ["M9", 986.000, 155.200],
  ["M9", 986.000, 161.200],
  ["M9", 994.000, 149.200],
  ["M9", 994.000, 155.200],
  ["M9", 994.000, 161.200],
]
