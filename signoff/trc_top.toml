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
  ["M9", 6.160, 9.200],
  ["M9", 6.160, 15.200],
  ["M9", 6.160, 21.200],
  ["M9", 14.160, 9.200],
  ["M9", 14.160, 15.200],
  ["M9", 14.160, 21.200],
  ["M9", 46.160, 9.200],
  ["M9", 46.160, 15.200],
  ["M9", 46.160, 21.200],
  ["M9", 54.160, 9.200],
  ["M9", 54.160, 15.200],
  ["M9", 54.160, 21.200],
  ["M9", 86.160, 9.200],
  ["M9", 86.160, 15.200],
  ["M9", 86.160, 21.200],
  ["M9", 94.160, 9.200],
  ["M9", 94.160, 15.200],
  ["M9", 94.160, 21.200],
  ["M9", 126.160, 9.200],
  ["M9", 126.160, 15.200],
  ["M9", 126.160, 21.200],
  ["M9", 134.160, 9.200],
  ["M9", 134.160, 15.200],
  ["M9", 134.160, 21.200],
  ["M9", 166.160, 9.200],
  ["M9", 166.160, 15.200],
  ["M9", 166.160, 21.200],
  ["M9", 174.160, 9.200],
  ["M9", 174.160, 15.200],
  ["M9", 174.160, 21.200],
  ["M9", 206.160, 9.200],
  ["M9", 206.160, 15.200],
  ["M9", 206.160, 21.200],
  ["M9", 214.160, 9.200],
  ["M9", 214.160, 15.200],
  ["M9", 214.160, 21.200],
  ["M9", 246.160, 9.200],
  ["M9", 246.160, 15.200],
  ["M9", 246.160, 21.200],
  ["M9", 254.160, 9.200],
  ["M9", 254.160, 15.200],
  ["M9", 254.160, 21.200],
  ["M9", 286.160, 9.200],
  ["M9", 286.160, 15.200],
  ["M9", 286.160, 21.200],
  ["M9", 294.160, 9.200],
  ["M9", 294.160, 15.200],
  ["M9", 294.160, 21.200],
  ["M9", 326.160, 9.200],
  ["M9", 326.160, 15.200],
  ["M9", 326.160, 21.200],
  ["M9", 334.160, 9.200],
  ["M9", 334.160, 15.200],
  ["M9", 334.160, 21.200],
  ["M9", 366.160, 9.200],
  ["M9", 366.160, 15.200],
  ["M9", 366.160, 21.200],
  ["M9", 374.160, 9.200],
  ["M9", 374.160, 15.200],
  ["M9", 374.160, 21.200],
  ["M9", 406.160, 9.200],
  ["M9", 406.160, 15.200],
  ["M9", 406.160, 21.200],
  ["M9", 414.160, 9.200],
  ["M9", 414.160, 15.200],
  ["M9", 414.160, 21.200],
  ["M9", 446.160, 9.200],
  ["M9", 446.160, 15.200],
  ["M9", 446.160, 21.200],
  ["M9", 454.160, 9.200],
  ["M9", 454.160, 15.200],
  ["M9", 454.160, 21.200],
  ["M9", 486.160, 9.200],
  ["M9", 486.160, 15.200],
  ["M9", 486.160, 21.200],
  ["M9", 494.160, 9.200],
  ["M9", 494.160, 15.200],
  ["M9", 494.160, 21.200],
  ["M9", 526.160, 9.200],
  ["M9", 526.160, 15.200],
  ["M9", 526.160, 21.200],
  ["M9", 534.160, 9.200],
  ["M9", 534.160, 15.200],
  ["M9", 534.160, 21.200],
  ["M9", 566.160, 9.200],
  ["M9", 566.160, 15.200],
  ["M9", 566.160, 21.200],
  ["M9", 574.160, 9.200],
  ["M9", 574.160, 15.200],
  ["M9", 574.160, 21.200],
  ["M9", 606.160, 9.200],
  ["M9", 606.160, 15.200],
  ["M9", 606.160, 21.200],
  ["M9", 614.160, 9.200],
  ["M9", 614.160, 15.200],
  ["M9", 614.160, 21.200],
  ["M9", 646.160, 9.200],
  ["M9", 646.160, 15.200],
  ["M9", 646.160, 21.200],
  ["M9", 654.160, 9.200],
  ["M9", 654.160, 15.200],
  ["M9", 654.160, 21.200],
  ["M9", 686.160, 9.200],
  ["M9", 686.160, 15.200],
  ["M9", 686.160, 21.200],
  ["M9", 694.160, 9.200],
  ["M9", 694.160, 15.200],
  ["M9", 694.160, 21.200],
  ["M9", 726.160, 9.200],
  ["M9", 726.160, 15.200],
  ["M9", 726.160, 21.200],
  ["M9", 734.160, 9.200],
  ["M9", 734.160, 15.200],
  ["M9", 734.160, 21.200],
  ["M9", 766.160, 9.200],
  ["M9", 766.160, 15.200],
  ["M9", 766.160, 21.200],
  ["M9", 774.160, 9.200],
  ["M9", 774.160, 15.200],
  ["M9", 774.160, 21.200],
  ["M9", 806.160, 9.200],
  ["M9", 806.160, 15.200],
  ["M9", 806.160, 21.200],
  ["M9", 814.160, 9.200],
  ["M9", 814.160, 15.200],
  ["M9", 814.160, 21.200],
  ["M9", 846.160, 9.200],
  ["M9", 846.160, 15.200],
  ["M9", 846.160, 21.200],
  ["M9", 854.160, 9.200],
  ["M9", 854.160, 15.200],
  ["M9", 854.160, 21.200],
  ["M9", 886.160, 9.200],
  ["M9", 886.160, 15.200],
  ["M9", 886.160, 21.200],
  ["M9", 894.160, 9.200],
  ["M9", 894.160, 15.200],
  ["M9", 894.160, 21.200],
  ["M9", 926.160, 9.200],
  ["M9", 926.160, 15.200],
  ["M9", 926.160, 21.200],
  ["M9", 934.160, 9.200],
  ["M9", 934.160, 15.200],
  ["M9", 934.160, 21.200],
  ["M9", 966.160, 9.200],
  ["M9", 966.160, 15.200],
  ["M9", 966.160, 21.200],
  ["M9", 974.160, 9.200],
  ["M9", 974.160, 15.200],
  ["M9", 974.160, 21.200],
  ["M9", 6.160, 49.200],
  ["M9", 6.160, 55.200],
  ["M9", 6.160, 61.200],
  ["M9", 14.160, 49.200],
  ["M9", 14.160, 55.200],
  ["M9", 14.160, 61.200],
  ["M9", 46.160, 49.200],
  ["M9", 46.160, 55.200],
  ["M9", 46.160, 61.200],
  ["M9", 54.160, 49.200],
  ["M9", 54.160, 55.200],
  ["M9", 54.160, 61.200],
  ["M9", 86.160, 49.200],
  ["M9", 86.160, 55.200],
  ["M9", 86.160, 61.200],
  ["M9", 94.160, 49.200],
  ["M9", 94.160, 55.200],
  ["M9", 94.160, 61.200],
  ["M9", 126.160, 49.200],
  ["M9", 126.160, 55.200],
  ["M9", 126.160, 61.200],
  ["M9", 134.160, 49.200],
  ["M9", 134.160, 55.200],
  ["M9", 134.160, 61.200],
  ["M9", 166.160, 49.200],
  ["M9", 166.160, 55.200],
  ["M9", 166.160, 61.200],
  ["M9", 174.160, 49.200],
  ["M9", 174.160, 55.200],
  ["M9", 174.160, 61.200],
  ["M9", 206.160, 49.200],
  ["M9", 206.160, 55.200],
  ["M9", 206.160, 61.200],
  ["M9", 214.160, 49.200],
  ["M9", 214.160, 55.200],
  ["M9", 214.160, 61.200],
  ["M9", 246.160, 49.200],
  ["M9", 246.160, 55.200],
  ["M9", 246.160, 61.200],
  ["M9", 254.160, 49.200],
  ["M9", 254.160, 55.200],
  ["M9", 254.160, 61.200],
  ["M9", 286.160, 49.200],
  ["M9", 286.160, 55.200],
  ["M9", 286.160, 61.200],
  ["M9", 294.160, 49.200],
  ["M9", 294.160, 55.200],
  ["M9", 294.160, 61.200],
  ["M9", 326.160, 49.200],
  ["M9", 326.160, 55.200],
  ["M9", 326.160, 61.200],
  ["M9", 334.160, 49.200],
  ["M9", 334.160, 55.200],
  ["M9", 334.160, 61.200],
  ["M9", 366.160, 49.200],
  ["M9", 366.160, 55.200],
  ["M9", 366.160, 61.200],
  ["M9", 374.160, 49.200],
  ["M9", 374.160, 55.200],
  ["M9", 374.160, 61.200],
  ["M9", 406.160, 49.200],
  ["M9", 406.160, 55.200],
  ["M9", 406.160, 61.200],
  ["M9", 414.160, 49.200],
  ["M9", 414.160, 55.200],
  ["M9", 414.160, 61.200],
  ["M9", 446.160, 49.200],
  ["M9", 446.160, 55.200],
  ["M9", 446.160, 61.200],
  ["M9", 454.160, 49.200],
  ["M9", 454.160, 55.200],
  ["M9", 454.160, 61.200],
  ["M9", 486.160, 49.200],
  ["M9", 486.160, 55.200],
  ["M9", 486.160, 61.200],
  ["M9", 494.160, 49.200],
  ["M9", 494.160, 55.200],
  ["M9", 494.160, 61.200],
  ["M9", 526.160, 49.200],
  ["M9", 526.160, 55.200],
  ["M9", 526.160, 61.200],
  ["M9", 534.160, 49.200],
  ["M9", 534.160, 55.200],
  ["M9", 534.160, 61.200],
  ["M9", 566.160, 49.200],
  ["M9", 566.160, 55.200],
  ["M9", 566.160, 61.200],
  ["M9", 574.160, 49.200],
  ["M9", 574.160, 55.200],
  ["M9", 574.160, 61.200],
  ["M9", 606.160, 49.200],
  ["M9", 606.160, 55.200],
  ["M9", 606.160, 61.200],
  ["M9", 614.160, 49.200],
  ["M9", 614.160, 55.200],
  ["M9", 614.160, 61.200],
  ["M9", 646.160, 49.200],
  ["M9", 646.160, 55.200],
  ["M9", 646.160, 61.200],
  ["M9", 654.160, 49.200],
  ["M9", 654.160, 55.200],
  ["M9", 654.160, 61.200],
  ["M9", 686.160, 49.200],
  ["M9", 686.160, 55.200],
  ["M9", 686.160, 61.200],
  ["M9", 694.160, 49.200],
  ["M9", 694.160, 55.200],
  ["M9", 694.160, 61.200],
  ["M9", 726.160, 49.200],
  ["M9", 726.160, 55.200],
  ["M9", 726.160, 61.200],
  ["M9", 734.160, 49.200],
  ["M9", 734.160, 55.200],
  ["M9", 734.160, 61.200],
  ["M9", 766.160, 49.200],
  ["M9", 766.160, 55.200],
  ["M9", 766.160, 61.200],
  ["M9", 774.160, 49.200],
  ["M9", 774.160, 55.200],
  ["M9", 774.160, 61.200],
  ["M9", 806.160, 49.200],
  ["M9", 806.160, 55.200],
  ["M9", 806.160, 61.200],
  ["M9", 814.160, 49.200],
  ["M9", 814.160, 55.200],
  ["M9", 814.160, 61.200],
  ["M9", 846.160, 49.200],
  ["M9", 846.160, 55.200],
  ["M9", 846.160, 61.200],
  ["M9", 854.160, 49.200],
  ["M9", 854.160, 55.200],
  ["M9", 854.160, 61.200],
  ["M9", 886.160, 49.200],
  ["M9", 886.160, 55.200],
  ["M9", 886.160, 61.200],
  ["M9", 894.160, 49.200],
  ["M9", 894.160, 55.200],
  ["M9", 894.160, 61.200],
  ["M9", 926.160, 49.200],
  ["M9", 926.160, 55.200],
  ["M9", 926.160, 61.200],
  ["M9", 934.160, 49.200],
  ["M9", 934.160, 55.200],
  ["M9", 934.160, 61.200],
  ["M9", 966.160, 49.200],
  ["M9", 966.160, 55.200],
  ["M9", 966.160, 61.200],
  ["M9", 974.160, 49.200],
  ["M9", 974.160, 55.200],
  ["M9", 974.160, 61.200],
  ["M9", 6.160, 89.200],
  ["M9", 6.160, 95.200],
  ["M9", 6.160, 101.200],
  ["M9", 14.160, 89.200],
  ["M9", 14.160, 95.200],
  ["M9", 14.160, 101.200],
  ["M9", 46.160, 89.200],
  ["M9", 46.160, 95.200],
  ["M9", 46.160, 101.200],
  ["M9", 54.160, 89.200],
  ["M9", 54.160, 95.200],
  ["M9", 54.160, 101.200],
  ["M9", 86.160, 89.200],
  ["M9", 86.160, 95.200],
  ["M9", 86.160, 101.200],
  ["M9", 94.160, 89.200],
  ["M9", 94.160, 95.200],
  ["M9", 94.160, 101.200],
  ["M9", 126.160, 89.200],
  ["M9", 126.160, 95.200],
  ["M9", 126.160, 101.200],
  ["M9", 134.160, 89.200],
  ["M9", 134.160, 95.200],
  ["M9", 134.160, 101.200],
  ["M9", 166.160, 89.200],
  ["M9", 166.160, 95.200],
  ["M9", 166.160, 101.200],
  ["M9", 174.160, 89.200],
  ["M9", 174.160, 95.200],
  ["M9", 174.160, 101.200],
  ["M9", 206.160, 89.200],
  ["M9", 206.160, 95.200],
  ["M9", 206.160, 101.200],
  ["M9", 214.160, 89.200],
  ["M9", 214.160, 95.200],
  ["M9", 214.160, 101.200],
  ["M9", 246.160, 89.200],
  ["M9", 246.160, 95.200],
  ["M9", 246.160, 101.200],
  ["M9", 254.160, 89.200],
  ["M9", 254.160, 95.200],
  ["M9", 254.160, 101.200],
  ["M9", 286.160, 89.200],
  ["M9", 286.160, 95.200],
  ["M9", 286.160, 101.200],
  ["M9", 294.160, 89.200],
  ["M9", 294.160, 95.200],
  ["M9", 294.160, 101.200],
  ["M9", 326.160, 89.200],
  ["M9", 326.160, 95.200],
  ["M9", 326.160, 101.200],
  ["M9", 334.160, 89.200],
  ["M9", 334.160, 95.200],
  ["M9", 334.160, 101.200],
  ["M9", 366.160, 89.200],
  ["M9", 366.160, 95.200],
  ["M9", 366.160, 101.200],
  ["M9", 374.160, 89.200],
  ["M9", 374.160, 95.200],
  ["M9", 374.160, 101.200],
  ["M9", 406.160, 89.200],
  ["M9", 406.160, 95.200],
  ["M9", 406.160, 101.200],
  ["M9", 414.160, 89.200],
  ["M9", 414.160, 95.200],
  ["M9", 414.160, 101.200],
  ["M9", 446.160, 89.200],
  ["M9", 446.160, 95.200],
  ["M9", 446.160, 101.200],
  ["M9", 454.160, 89.200],
  ["M9", 454.160, 95.200],
  ["M9", 454.160, 101.200],
  ["M9", 486.160, 89.200],
  ["M9", 486.160, 95.200],
  ["M9", 486.160, 101.200],
  ["M9", 494.160, 89.200],
  ["M9", 494.160, 95.200],
  ["M9", 494.160, 101.200],
  ["M9", 526.160, 89.200],
  ["M9", 526.160, 95.200],
  ["M9", 526.160, 101.200],
  ["M9", 534.160, 89.200],
  ["M9", 534.160, 95.200],
  ["M9", 534.160, 101.200],
  ["M9", 566.160, 89.200],
  ["M9", 566.160, 95.200],
  ["M9", 566.160, 101.200],
  ["M9", 574.160, 89.200],
  ["M9", 574.160, 95.200],
  ["M9", 574.160, 101.200],
  ["M9", 606.160, 89.200],
  ["M9", 606.160, 95.200],
  ["M9", 606.160, 101.200],
  ["M9", 614.160, 89.200],
  ["M9", 614.160, 95.200],
  ["M9", 614.160, 101.200],
  ["M9", 646.160, 89.200],
  ["M9", 646.160, 95.200],
  ["M9", 646.160, 101.200],
  ["M9", 654.160, 89.200],
  ["M9", 654.160, 95.200],
  ["M9", 654.160, 101.200],
  ["M9", 686.160, 89.200],
  ["M9", 686.160, 95.200],
  ["M9", 686.160, 101.200],
  ["M9", 694.160, 89.200],
  ["M9", 694.160, 95.200],
  ["M9", 694.160, 101.200],
  ["M9", 726.160, 89.200],
  ["M9", 726.160, 95.200],
  ["M9", 726.160, 101.200],
  ["M9", 734.160, 89.200],
  ["M9", 734.160, 95.200],
  ["M9", 734.160, 101.200],
  ["M9", 766.160, 89.200],
  ["M9", 766.160, 95.200],
  ["M9", 766.160, 101.200],
  ["M9", 774.160, 89.200],
  ["M9", 774.160, 95.200],
  ["M9", 774.160, 101.200],
  ["M9", 806.160, 89.200],
  ["M9", 806.160, 95.200],
  ["M9", 806.160, 101.200],
  ["M9", 814.160, 89.200],
  ["M9", 814.160, 95.200],
  ["M9", 814.160, 101.200],
  ["M9", 846.160, 89.200],
  ["M9", 846.160, 95.200],
  ["M9", 846.160, 101.200],
  ["M9", 854.160, 89.200],
  ["M9", 854.160, 95.200],
  ["M9", 854.160, 101.200],
  ["M9", 886.160, 89.200],
  ["M9", 886.160, 95.200],
  ["M9", 886.160, 101.200],
  ["M9", 894.160, 89.200],
  ["M9", 894.160, 95.200],
  ["M9", 894.160, 101.200],
  ["M9", 926.160, 89.200],
  ["M9", 926.160, 95.200],
  ["M9", 926.160, 101.200],
  ["M9", 934.160, 89.200],
  ["M9", 934.160, 95.200],
  ["M9", 934.160, 101.200],
  ["M9", 966.160, 89.200],
  ["M9", 966.160, 95.200],
  ["M9", 966.160, 101.200],
  ["M9", 974.160, 89.200],
  ["M9", 974.160, 95.200],
  ["M9", 974.160, 101.200],
  ["M9", 6.160, 129.200],
  ["M9", 6.160, 135.200],
  ["M9", 6.160, 141.200],
  ["M9", 14.160, 129.200],
  ["M9", 14.160, 135.200],
  ["M9", 14.160, 141.200],
  ["M9", 46.160, 129.200],
  ["M9", 46.160, 135.200],
  ["M9", 46.160, 141.200],
  ["M9", 54.160, 129.200],
  ["M9", 54.160, 135.200],
  ["M9", 54.160, 141.200],
  ["M9", 86.160, 129.200],
  ["M9", 86.160, 135.200],
  ["M9", 86.160, 141.200],
  ["M9", 94.160, 129.200],
  ["M9", 94.160, 135.200],
  ["M9", 94.160, 141.200],
  ["M9", 126.160, 129.200],
  ["M9", 126.160, 135.200],
  ["M9", 126.160, 141.200],
  ["M9", 134.160, 129.200],
  ["M9", 134.160, 135.200],
  ["M9", 134.160, 141.200],
  ["M9", 166.160, 129.200],
  ["M9", 166.160, 135.200],
  ["M9", 166.160, 141.200],
  ["M9", 174.160, 129.200],
  ["M9", 174.160, 135.200],
  ["M9", 174.160, 141.200],
  ["M9", 206.160, 129.200],
  ["M9", 206.160, 135.200],
  ["M9", 206.160, 141.200],
  ["M9", 214.160, 129.200],
  ["M9", 214.160, 135.200],
  ["M9", 214.160, 141.200],
  ["M9", 246.160, 129.200],
  ["M9", 246.160, 135.200],
  ["M9", 246.160, 141.200],
  ["M9", 254.160, 129.200],
  ["M9", 254.160, 135.200],
  ["M9", 254.160, 141.200],
  ["M9", 286.160, 129.200],
  ["M9", 286.160, 135.200],
  ["M9", 286.160, 141.200],
  ["M9", 294.160, 129.200],
  ["M9", 294.160, 135.200],
  ["M9", 294.160, 141.200],
  ["M9", 326.160, 129.200],
  ["M9", 326.160, 135.200],
  ["M9", 326.160, 141.200],
  ["M9", 334.160, 129.200],
  ["M9", 334.160, 135.200],
  ["M9", 334.160, 141.200],
  ["M9", 366.160, 129.200],
  ["M9", 366.160, 135.200],
  ["M9", 366.160, 141.200],
  ["M9", 374.160, 129.200],
  ["M9", 374.160, 135.200],
  ["M9", 374.160, 141.200],
  ["M9", 406.160, 129.200],
  ["M9", 406.160, 135.200],
  ["M9", 406.160, 141.200],
  ["M9", 414.160, 129.200],
  ["M9", 414.160, 135.200],
  ["M9", 414.160, 141.200],
  ["M9", 446.160, 129.200],
  ["M9", 446.160, 135.200],
  ["M9", 446.160, 141.200],
  ["M9", 454.160, 129.200],
  ["M9", 454.160, 135.200],
  ["M9", 454.160, 141.200],
  ["M9", 486.160, 129.200],
  ["M9", 486.160, 135.200],
  ["M9", 486.160, 141.200],
  ["M9", 494.160, 129.200],
  ["M9", 494.160, 135.200],
  ["M9", 494.160, 141.200],
  ["M9", 526.160, 129.200],
  ["M9", 526.160, 135.200],
  ["M9", 526.160, 141.200],
  ["M9", 534.160, 129.200],
  ["M9", 534.160, 135.200],
  ["M9", 534.160, 141.200],
  ["M9", 566.160, 129.200],
  ["M9", 566.160, 135.200],
  ["M9", 566.160, 141.200],
  ["M9", 574.160, 129.200],
  ["M9", 574.160, 135.200],
  ["M9", 574.160, 141.200],
  ["M9", 606.160, 129.200],
  ["M9", 606.160, 135.200],
  ["M9", 606.160, 141.200],
  ["M9", 614.160, 129.200],
  ["M9", 614.160, 135.200],
  ["M9", 614.160, 141.200],
  ["M9", 646.160, 129.200],
  ["M9", 646.160, 135.200],
  ["M9", 646.160, 141.200],
  ["M9", 654.160, 129.200],
  ["M9", 654.160, 135.200],
  ["M9", 654.160, 141.200],
  ["M9", 686.160, 129.200],
  ["M9", 686.160, 135.200],
  ["M9", 686.160, 141.200],
  ["M9", 694.160, 129.200],
  ["M9", 694.160, 135.200],
  ["M9", 694.160, 141.200],
  ["M9", 726.160, 129.200],
  ["M9", 726.160, 135.200],
  ["M9", 726.160, 141.200],
  ["M9", 734.160, 129.200],
  ["M9", 734.160, 135.200],
  ["M9", 734.160, 141.200],
  ["M9", 766.160, 129.200],
  ["M9", 766.160, 135.200],
  ["M9", 766.160, 141.200],
  ["M9", 774.160, 129.200],
  ["M9", 774.160, 135.200],
  ["M9", 774.160, 141.200],
  ["M9", 806.160, 129.200],
  ["M9", 806.160, 135.200],
  ["M9", 806.160, 141.200],
  ["M9", 814.160, 129.200],
  ["M9", 814.160, 135.200],
  ["M9", 814.160, 141.200],
  ["M9", 846.160, 129.200],
  ["M9", 846.160, 135.200],
  ["M9", 846.160, 141.200],
  ["M9", 854.160, 129.200],
  ["M9", 854.160, 135.200],
  ["M9", 854.160, 141.200],
  ["M9", 886.160, 129.200],
  ["M9", 886.160, 135.200],
  ["M9", 886.160, 141.200],
  ["M9", 894.160, 129.200],
  ["M9", 894.160, 135.200],
  ["M9", 894.160, 141.200],
  ["M9", 926.160, 129.200],
  ["M9", 926.160, 135.200],
  ["M9", 926.160, 141.200],
  ["M9", 934.160, 129.200],
  ["M9", 934.160, 135.200],
  ["M9", 934.160, 141.200],
  ["M9", 966.160, 129.200],
  ["M9", 966.160, 135.200],
  ["M9", 966.160, 141.200],
  ["M9", 974.160, 129.200],
  ["M9", 974.160, 135.200],
  ["M9", 974.160, 141.200],
]
sources.VSS = [
  ["M9", 26.160, 29.200],
  ["M9", 26.160, 35.200],
  ["M9", 26.160, 41.200],
  ["M9", 34.160, 29.200],
  ["M9", 34.160, 35.200],
  ["M9", 34.160, 41.200],
  ["M9", 66.160, 29.200],
  ["M9", 66.160, 35.200],
  ["M9", 66.160, 41.200],
  ["M9", 74.160, 29.200],
  ["M9", 74.160, 35.200],
  ["M9", 74.160, 41.200],
  ["M9", 106.160, 29.200],
  ["M9", 106.160, 35.200],
  ["M9", 106.160, 41.200],
  ["M9", 114.160, 29.200],
  ["M9", 114.160, 35.200],
  ["M9", 114.160, 41.200],
  ["M9", 146.160, 29.200],
  ["M9", 146.160, 35.200],
  ["M9", 146.160, 41.200],
  ["M9", 154.160, 29.200],
  ["M9", 154.160, 35.200],
  ["M9", 154.160, 41.200],
  ["M9", 186.160, 29.200],
  ["M9", 186.160, 35.200],
  ["M9", 186.160, 41.200],
  ["M9", 194.160, 29.200],
  ["M9", 194.160, 35.200],
  ["M9", 194.160, 41.200],
  ["M9", 226.160, 29.200],
  ["M9", 226.160, 35.200],
  ["M9", 226.160, 41.200],
  ["M9", 234.160, 29.200],
  ["M9", 234.160, 35.200],
  ["M9", 234.160, 41.200],
  ["M9", 266.160, 29.200],
  ["M9", 266.160, 35.200],
  ["M9", 266.160, 41.200],
  ["M9", 274.160, 29.200],
  ["M9", 274.160, 35.200],
  ["M9", 274.160, 41.200],
  ["M9", 306.160, 29.200],
  ["M9", 306.160, 35.200],
  ["M9", 306.160, 41.200],
  ["M9", 314.160, 29.200],
  ["M9", 314.160, 35.200],
  ["M9", 314.160, 41.200],
  ["M9", 346.160, 29.200],
  ["M9", 346.160, 35.200],
  ["M9", 346.160, 41.200],
  ["M9", 354.160, 29.200],
  ["M9", 354.160, 35.200],
  ["M9", 354.160, 41.200],
  ["M9", 386.160, 29.200],
  ["M9", 386.160, 35.200],
  ["M9", 386.160, 41.200],
  ["M9", 394.160, 29.200],
  ["M9", 394.160, 35.200],
  ["M9", 394.160, 41.200],
  ["M9", 426.160, 29.200],
  ["M9", 426.160, 35.200],
  ["M9", 426.160, 41.200],
  ["M9", 434.160, 29.200],
  ["M9", 434.160, 35.200],
  ["M9", 434.160, 41.200],
  ["M9", 466.160, 29.200],
  ["M9", 466.160, 35.200],
  ["M9", 466.160, 41.200],
  ["M9", 474.160, 29.200],
  ["M9", 474.160, 35.200],
  ["M9", 474.160, 41.200],
  ["M9", 506.160, 29.200],
  ["M9", 506.160, 35.200],
  ["M9", 506.160, 41.200],
  ["M9", 514.160, 29.200],
  ["M9", 514.160, 35.200],
  ["M9", 514.160, 41.200],
  ["M9", 546.160, 29.200],
  ["M9", 546.160, 35.200],
  ["M9", 546.160, 41.200],
  ["M9", 554.160, 29.200],
  ["M9", 554.160, 35.200],
  ["M9", 554.160, 41.200],
  ["M9", 586.160, 29.200],
  ["M9", 586.160, 35.200],
  ["M9", 586.160, 41.200],
  ["M9", 594.160, 29.200],
  ["M9", 594.160, 35.200],
  ["M9", 594.160, 41.200],
  ["M9", 626.160, 29.200],
  ["M9", 626.160, 35.200],
  ["M9", 626.160, 41.200],
  ["M9", 634.160, 29.200],
  ["M9", 634.160, 35.200],
  ["M9", 634.160, 41.200],
  ["M9", 666.160, 29.200],
  ["M9", 666.160, 35.200],
  ["M9", 666.160, 41.200],
  ["M9", 674.160, 29.200],
  ["M9", 674.160, 35.200],
  ["M9", 674.160, 41.200],
  ["M9", 706.160, 29.200],
  ["M9", 706.160, 35.200],
  ["M9", 706.160, 41.200],
  ["M9", 714.160, 29.200],
  ["M9", 714.160, 35.200],
  ["M9", 714.160, 41.200],
  ["M9", 746.160, 29.200],
  ["M9", 746.160, 35.200],
  ["M9", 746.160, 41.200],
  ["M9", 754.160, 29.200],
  ["M9", 754.160, 35.200],
  ["M9", 754.160, 41.200],
  ["M9", 786.160, 29.200],
  ["M9", 786.160, 35.200],
  ["M9", 786.160, 41.200],
  ["M9", 794.160, 29.200],
  ["M9", 794.160, 35.200],
  ["M9", 794.160, 41.200],
  ["M9", 826.160, 29.200],
  ["M9", 826.160, 35.200],
  ["M9", 826.160, 41.200],
  ["M9", 834.160, 29.200],
  ["M9", 834.160, 35.200],
  ["M9", 834.160, 41.200],
  ["M9", 866.160, 29.200],
  ["M9", 866.160, 35.200],
  ["M9", 866.160, 41.200],
  ["M9", 874.160, 29.200],
  ["M9", 874.160, 35.200],
  ["M9", 874.160, 41.200],
  ["M9", 906.160, 29.200],
  ["M9", 906.160, 35.200],
  ["M9", 906.160, 41.200],
  ["M9", 914.160, 29.200],
  ["M9", 914.160, 35.200],
  ["M9", 914.160, 41.200],
  ["M9", 946.160, 29.200],
  ["M9", 946.160, 35.200],
  ["M9", 946.160, 41.200],
  ["M9", 954.160, 29.200],
  ["M9", 954.160, 35.200],
  ["M9", 954.160, 41.200],
  ["M9", 986.160, 29.200],
  ["M9", 986.160, 35.200],
  ["M9", 986.160, 41.200],
  ["M9", 994.160, 29.200],
  ["M9", 994.160, 35.200],
  ["M9", 994.160, 41.200],
  ["M9", 26.160, 69.200],
  ["M9", 26.160, 75.200],
  ["M9", 26.160, 81.200],
  ["M9", 34.160, 69.200],
  ["M9", 34.160, 75.200],
  ["M9", 34.160, 81.200],
  ["M9", 66.160, 69.200],
  ["M9", 66.160, 75.200],
  ["M9", 66.160, 81.200],
  ["M9", 74.160, 69.200],
  ["M9", 74.160, 75.200],
  ["M9", 74.160, 81.200],
  ["M9", 106.160, 69.200],
  ["M9", 106.160, 75.200],
  ["M9", 106.160, 81.200],
  ["M9", 114.160, 69.200],
  ["M9", 114.160, 75.200],
  ["M9", 114.160, 81.200],
  ["M9", 146.160, 69.200],
  ["M9", 146.160, 75.200],
  ["M9", 146.160, 81.200],
  ["M9", 154.160, 69.200],
  ["M9", 154.160, 75.200],
  ["M9", 154.160, 81.200],
  ["M9", 186.160, 69.200],
  ["M9", 186.160, 75.200],
  ["M9", 186.160, 81.200],
  ["M9", 194.160, 69.200],
  ["M9", 194.160, 75.200],
  ["M9", 194.160, 81.200],
  ["M9", 226.160, 69.200],
  ["M9", 226.160, 75.200],
  ["M9", 226.160, 81.200],
  ["M9", 234.160, 69.200],
  ["M9", 234.160, 75.200],
  ["M9", 234.160, 81.200],
  ["M9", 266.160, 69.200],
  ["M9", 266.160, 75.200],
  ["M9", 266.160, 81.200],
  ["M9", 274.160, 69.200],
  ["M9", 274.160, 75.200],
  ["M9", 274.160, 81.200],
  ["M9", 306.160, 69.200],
  ["M9", 306.160, 75.200],
  ["M9", 306.160, 81.200],
  ["M9", 314.160, 69.200],
  ["M9", 314.160, 75.200],
  ["M9", 314.160, 81.200],
  ["M9", 346.160, 69.200],
  ["M9", 346.160, 75.200],
  ["M9", 346.160, 81.200],
  ["M9", 354.160, 69.200],
  ["M9", 354.160, 75.200],
  ["M9", 354.160, 81.200],
  ["M9", 386.160, 69.200],
  ["M9", 386.160, 75.200],
  ["M9", 386.160, 81.200],
  ["M9", 394.160, 69.200],
  ["M9", 394.160, 75.200],
  ["M9", 394.160, 81.200],
  ["M9", 426.160, 69.200],
  ["M9", 426.160, 75.200],
  ["M9", 426.160, 81.200],
  ["M9", 434.160, 69.200],
  ["M9", 434.160, 75.200],
  ["M9", 434.160, 81.200],
  ["M9", 466.160, 69.200],
  ["M9", 466.160, 75.200],
  ["M9", 466.160, 81.200],
  ["M9", 474.160, 69.200],
  ["M9", 474.160, 75.200],
  ["M9", 474.160, 81.200],
  ["M9", 506.160, 69.200],
  ["M9", 506.160, 75.200],
  ["M9", 506.160, 81.200],
  ["M9", 514.160, 69.200],
  ["M9", 514.160, 75.200],
  ["M9", 514.160, 81.200],
  ["M9", 546.160, 69.200],
  ["M9", 546.160, 75.200],
  ["M9", 546.160, 81.200],
  ["M9", 554.160, 69.200],
  ["M9", 554.160, 75.200],
  ["M9", 554.160, 81.200],
  ["M9", 586.160, 69.200],
  ["M9", 586.160, 75.200],
  ["M9", 586.160, 81.200],
  ["M9", 594.160, 69.200],
  ["M9", 594.160, 75.200],
  ["M9", 594.160, 81.200],
  ["M9", 626.160, 69.200],
  ["M9", 626.160, 75.200],
  ["M9", 626.160, 81.200],
  ["M9", 634.160, 69.200],
  ["M9", 634.160, 75.200],
  ["M9", 634.160, 81.200],
  ["M9", 666.160, 69.200],
  ["M9", 666.160, 75.200],
  ["M9", 666.160, 81.200],
  ["M9", 674.160, 69.200],
  ["M9", 674.160, 75.200],
  ["M9", 674.160, 81.200],
  ["M9", 706.160, 69.200],
  ["M9", 706.160, 75.200],
  ["M9", 706.160, 81.200],
  ["M9", 714.160, 69.200],
  ["M9", 714.160, 75.200],
  ["M9", 714.160, 81.200],
  ["M9", 746.160, 69.200],
  ["M9", 746.160, 75.200],
  ["M9", 746.160, 81.200],
  ["M9", 754.160, 69.200],
  ["M9", 754.160, 75.200],
  ["M9", 754.160, 81.200],
  ["M9", 786.160, 69.200],
  ["M9", 786.160, 75.200],
  ["M9", 786.160, 81.200],
  ["M9", 794.160, 69.200],
  ["M9", 794.160, 75.200],
  ["M9", 794.160, 81.200],
  ["M9", 826.160, 69.200],
  ["M9", 826.160, 75.200],
  ["M9", 826.160, 81.200],
  ["M9", 834.160, 69.200],
  ["M9", 834.160, 75.200],
  ["M9", 834.160, 81.200],
  ["M9", 866.160, 69.200],
  ["M9", 866.160, 75.200],
  ["M9", 866.160, 81.200],
  ["M9", 874.160, 69.200],
  ["M9", 874.160, 75.200],
  ["M9", 874.160, 81.200],
  ["M9", 906.160, 69.200],
  ["M9", 906.160, 75.200],
  ["M9", 906.160, 81.200],
  ["M9", 914.160, 69.200],
  ["M9", 914.160, 75.200],
  ["M9", 914.160, 81.200],
  ["M9", 946.160, 69.200],
  ["M9", 946.160, 75.200],
  ["M9", 946.160, 81.200],
  ["M9", 954.160, 69.200],
  ["M9", 954.160, 75.200],
  ["M9", 954.160, 81.200],
  ["M9", 986.160, 69.200],
  ["M9", 986.160, 75.200],
  ["M9", 986.160, 81.200],
  ["M9", 994.160, 69.200],
  ["M9", 994.160, 75.200],
  ["M9", 994.160, 81.200],
  ["M9", 26.160, 109.200],
  ["M9", 26.160, 115.200],
  ["M9", 26.160, 121.200],
  ["M9", 34.160, 109.200],
  ["M9", 34.160, 115.200],
  ["M9", 34.160, 121.200],
  ["M9", 66.160, 109.200],
  ["M9", 66.160, 115.200],
  ["M9", 66.160, 121.200],
  ["M9", 74.160, 109.200],
  ["M9", 74.160, 115.200],
  ["M9", 74.160, 121.200],
  ["M9", 106.160, 109.200],
  ["M9", 106.160, 115.200],
  ["M9", 106.160, 121.200],
  ["M9", 114.160, 109.200],
  ["M9", 114.160, 115.200],
  ["M9", 114.160, 121.200],
  ["M9", 146.160, 109.200],
  ["M9", 146.160, 115.200],
  ["M9", 146.160, 121.200],
  ["M9", 154.160, 109.200],
  ["M9", 154.160, 115.200],
  ["M9", 154.160, 121.200],
  ["M9", 186.160, 109.200],
  ["M9", 186.160, 115.200],
  ["M9", 186.160, 121.200],
  ["M9", 194.160, 109.200],
  ["M9", 194.160, 115.200],
  ["M9", 194.160, 121.200],
  ["M9", 226.160, 109.200],
  ["M9", 226.160, 115.200],
  ["M9", 226.160, 121.200],
  ["M9", 234.160, 109.200],
  ["M9", 234.160, 115.200],
  ["M9", 234.160, 121.200],
  ["M9", 266.160, 109.200],
  ["M9", 266.160, 115.200],
  ["M9", 266.160, 121.200],
  ["M9", 274.160, 109.200],
  ["M9", 274.160, 115.200],
  ["M9", 274.160, 121.200],
  ["M9", 306.160, 109.200],
  ["M9", 306.160, 115.200],
  ["M9", 306.160, 121.200],
  ["M9", 314.160, 109.200],
  ["M9", 314.160, 115.200],
  ["M9", 314.160, 121.200],
  ["M9", 346.160, 109.200],
  ["M9", 346.160, 115.200],
  ["M9", 346.160, 121.200],
  ["M9", 354.160, 109.200],
  ["M9", 354.160, 115.200],
  ["M9", 354.160, 121.200],
  ["M9", 386.160, 109.200],
  ["M9", 386.160, 115.200],
  ["M9", 386.160, 121.200],
  ["M9", 394.160, 109.200],
  ["M9", 394.160, 115.200],
  ["M9", 394.160, 121.200],
  ["M9", 426.160, 109.200],
  ["M9", 426.160, 115.200],
  ["M9", 426.160, 121.200],
  ["M9", 434.160, 109.200],
  ["M9", 434.160, 115.200],
  ["M9", 434.160, 121.200],
  ["M9", 466.160, 109.200],
  ["M9", 466.160, 115.200],
  ["M9", 466.160, 121.200],
  ["M9", 474.160, 109.200],
  ["M9", 474.160, 115.200],
  ["M9", 474.160, 121.200],
  ["M9", 506.160, 109.200],
  ["M9", 506.160, 115.200],
  ["M9", 506.160, 121.200],
  ["M9", 514.160, 109.200],
  ["M9", 514.160, 115.200],
  ["M9", 514.160, 121.200],
  ["M9", 546.160, 109.200],
  ["M9", 546.160, 115.200],
  ["M9", 546.160, 121.200],
  ["M9", 554.160, 109.200],
  ["M9", 554.160, 115.200],
  ["M9", 554.160, 121.200],
  ["M9", 586.160, 109.200],
  ["M9", 586.160, 115.200],
  ["M9", 586.160, 121.200],
  ["M9", 594.160, 109.200],
  ["M9", 594.160, 115.200],
  ["M9", 594.160, 121.200],
  ["M9", 626.160, 109.200],
  ["M9", 626.160, 115.200],
  ["M9", 626.160, 121.200],
  ["M9", 634.160, 109.200],
  ["M9", 634.160, 115.200],
  ["M9", 634.160, 121.200],
  ["M9", 666.160, 109.200],
  ["M9", 666.160, 115.200],
  ["M9", 666.160, 121.200],
  ["M9", 674.160, 109.200],
  ["M9", 674.160, 115.200],
  ["M9", 674.160, 121.200],
  ["M9", 706.160, 109.200],
  ["M9", 706.160, 115.200],
  ["M9", 706.160, 121.200],
  ["M9", 714.160, 109.200],
  ["M9", 714.160, 115.200],
  ["M9", 714.160, 121.200],
  ["M9", 746.160, 109.200],
  ["M9", 746.160, 115.200],
  ["M9", 746.160, 121.200],
  ["M9", 754.160, 109.200],
  ["M9", 754.160, 115.200],
  ["M9", 754.160, 121.200],
  ["M9", 786.160, 109.200],
  ["M9", 786.160, 115.200],
  ["M9", 786.160, 121.200],
  ["M9", 794.160, 109.200],
  ["M9", 794.160, 115.200],
  ["M9", 794.160, 121.200],
  ["M9", 826.160, 109.200],
  ["M9", 826.160, 115.200],
  ["M9", 826.160, 121.200],
  ["M9", 834.160, 109.200],
  ["M9", 834.160, 115.200],
  ["M9", 834.160, 121.200],
  ["M9", 866.160, 109.200],
  ["M9", 866.160, 115.200],
  ["M9", 866.160, 121.200],
  ["M9", 874.160, 109.200],
  ["M9", 874.160, 115.200],
  ["M9", 874.160, 121.200],
  ["M9", 906.160, 109.200],
  ["M9", 906.160, 115.200],
  ["M9", 906.160, 121.200],
  ["M9", 914.160, 109.200],
  ["M9", 914.160, 115.200],
  ["M9", 914.160, 121.200],
  ["M9", 946.160, 109.200],
  ["M9", 946.160, 115.200],
  ["M9", 946.160, 121.200],
  ["M9", 954.160, 109.200],
  ["M9", 954.160, 115.200],
  ["M9", 954.160, 121.200],
  ["M9", 986.160, 109.200],
  ["M9", 986.160, 115.200],
  ["M9", 986.160, 121.200],
  ["M9", 994.160, 109.200],
  ["M9", 994.160, 115.200],
  ["M9", 994.160, 121.200],
  ["M9", 26.160, 149.200],
  ["M9", 26.160, 155.200],
  ["M9", 26.160, 161.200],
  ["M9", 34.160, 149.200],
  ["M9", 34.160, 155.200],
  ["M9", 34.160, 161.200],
  ["M9", 66.160, 149.200],
  ["M9", 66.160, 155.200],
  ["M9", 66.160, 161.200],
  ["M9", 74.160, 149.200],
  ["M9", 74.160, 155.200],
  ["M9", 74.160, 161.200],
  ["M9", 106.160, 149.200],
  ["M9", 106.160, 155.200],
  ["M9", 106.160, 161.200],
  ["M9", 114.160, 149.200],
  ["M9", 114.160, 155.200],
  ["M9", 114.160, 161.200],
  ["M9", 146.160, 149.200],
  ["M9", 146.160, 155.200],
  ["M9", 146.160, 161.200],
  ["M9", 154.160, 149.200],
  ["M9", 154.160, 155.200],
  ["M9", 154.160, 161.200],
  ["M9", 186.160, 149.200],
  ["M9", 186.160, 155.200],
  ["M9", 186.160, 161.200],
  ["M9", 194.160, 149.200],
  ["M9", 194.160, 155.200],
  ["M9", 194.160, 161.200],
  ["M9", 226.160, 149.200],
  ["M9", 226.160, 155.200],
  ["M9", 226.160, 161.200],
  ["M9", 234.160, 149.200],
  ["M9", 234.160, 155.200],
  ["M9", 234.160, 161.200],
  ["M9", 266.160, 149.200],
  ["M9", 266.160, 155.200],
  ["M9", 266.160, 161.200],
  ["M9", 274.160, 149.200],
  ["M9", 274.160, 155.200],
  ["M9", 274.160, 161.200],
  ["M9", 306.160, 149.200],
  ["M9", 306.160, 155.200],
  ["M9", 306.160, 161.200],
  ["M9", 314.160, 149.200],
  ["M9", 314.160, 155.200],
  ["M9", 314.160, 161.200],
  ["M9", 346.160, 149.200],
  ["M9", 346.160, 155.200],
  ["M9", 346.160, 161.200],
  ["M9", 354.160, 149.200],
  ["M9", 354.160, 155.200],
  ["M9", 354.160, 161.200],
  ["M9", 386.160, 149.200],
  ["M9", 386.160, 155.200],
  ["M9", 386.160, 161.200],
  ["M9", 394.160, 149.200],
  ["M9", 394.160, 155.200],
  ["M9", 394.160, 161.200],
  ["M9", 426.160, 149.200],
  ["M9", 426.160, 155.200],
  ["M9", 426.160, 161.200],
  ["M9", 434.160, 149.200],
  ["M9", 434.160, 155.200],
  ["M9", 434.160, 161.200],
  ["M9", 466.160, 149.200],
  ["M9", 466.160, 155.200],
  ["M9", 466.160, 161.200],
  ["M9", 474.160, 149.200],
  ["M9", 474.160, 155.200],
  ["M9", 474.160, 161.200],
  ["M9", 506.160, 149.200],
  ["M9", 506.160, 155.200],
  ["M9", 506.160, 161.200],
  ["M9", 514.160, 149.200],
  ["M9", 514.160, 155.200],
  ["M9", 514.160, 161.200],
  ["M9", 546.160, 149.200],
  ["M9", 546.160, 155.200],
  ["M9", 546.160, 161.200],
  ["M9", 554.160, 149.200],
  ["M9", 554.160, 155.200],
  ["M9", 554.160, 161.200],
  ["M9", 586.160, 149.200],
  ["M9", 586.160, 155.200],
  ["M9", 586.160, 161.200],
  ["M9", 594.160, 149.200],
  ["M9", 594.160, 155.200],
  ["M9", 594.160, 161.200],
  ["M9", 626.160, 149.200],
  ["M9", 626.160, 155.200],
  ["M9", 626.160, 161.200],
  ["M9", 634.160, 149.200],
  ["M9", 634.160, 155.200],
  ["M9", 634.160, 161.200],
  ["M9", 666.160, 149.200],
  ["M9", 666.160, 155.200],
  ["M9", 666.160, 161.200],
  ["M9", 674.160, 149.200],
  ["M9", 674.160, 155.200],
  ["M9", 674.160, 161.200],
  ["M9", 706.160, 149.200],
  ["M9", 706.160, 155.200],
  ["M9", 706.160, 161.200],
  ["M9", 714.160, 149.200],
  ["M9", 714.160, 155.200],
  ["M9", 714.160, 161.200],
  ["M9", 746.160, 149.200],
  ["M9", 746.160, 155.200],
  ["M9", 746.160, 161.200],
  ["M9", 754.160, 149.200],
  ["M9", 754.160, 155.200],
  ["M9", 754.160, 161.200],
  ["M9", 786.160, 149.200],
  ["M9", 786.160, 155.200],
  ["M9", 786.160, 161.200],
  ["M9", 794.160, 149.200],
  ["M9", 794.160, 155.200],
  ["M9", 794.160, 161.200],
  ["M9", 826.160, 149.200],
  ["M9", 826.160, 155.200],
  ["M9", 826.160, 161.200],
  ["M9", 834.160, 149.200],
  ["M9", 834.160, 155.200],
  ["M9", 834.160, 161.200],
  ["M9", 866.160, 149.200],
  ["M9", 866.160, 155.200],
  ["M9", 866.160, 161.200],
  ["M9", 874.160, 149.200],
  ["M9", 874.160, 155.200],
  ["M9", 874.160, 161.200],
  ["M9", 906.160, 149.200],
  ["M9", 906.160, 155.200],
  ["M9", 906.160, 161.200],
  ["M9", 914.160, 149.200],
  ["M9", 914.160, 155.200],
  ["M9", 914.160, 161.200],
  ["M9", 946.160, 149.200],
  ["M9", 946.160, 155.200],
  ["M9", 946.160, 161.200],
  ["M9", 954.160, 149.200],
  ["M9", 954.160, 155.200],
  ["M9", 954.160, 161.200],
  ["M9", 986.160, 149.200],
  ["M9", 986.160, 155.200],
  ["M9", 986.160, 161.200],
  ["M9", 994.160, 149.200],
  ["M9", 994.160, 155.200],
  ["M9", 994.160, 161.200],
]
