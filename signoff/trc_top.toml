include = "signoff/trc_top.limits.toml"
design = "designs/trc_top.json"

[files]
synth = "build/trc_top/synth.v"
def = "build/trc_top/6_final.def"
gds = "build/trc_top/6_final.gds"

# LANE VIEWS
# Provisional views written from the placed lane until the routed lane writes
# its own. Override with -D lane_views=FOLDER.
[vars]
lane_views = "build/trc_top/lane_views"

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
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 0.350]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after the first placement; the RTL leaves scan_in unread and ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronizers, so rst_n reaches the registers directly and is held by the tester"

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
from = ["u_control.u_ahb_slave.addr", "u_control.u_ahb_slave.size_word", "u_control.u_ahb_slave.request_wdata", "u_control.u_ahb_slave.request_write"]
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
  ["M9", 6.160, 13.120],
  ["M9", 6.160, 19.120],
  ["M9", 14.160, 13.120],
  ["M9", 14.160, 19.120],
  ["M9", 46.160, 13.120],
  ["M9", 46.160, 19.120],
  ["M9", 54.160, 13.120],
  ["M9", 54.160, 19.120],
  ["M9", 86.160, 13.120],
  ["M9", 86.160, 19.120],
  ["M9", 94.160, 13.120],
  ["M9", 94.160, 19.120],
  ["M9", 126.160, 13.120],
  ["M9", 126.160, 19.120],
  ["M9", 134.160, 13.120],
  ["M9", 134.160, 19.120],
  ["M9", 166.160, 13.120],
  ["M9", 166.160, 19.120],
  ["M9", 174.160, 13.120],
  ["M9", 174.160, 19.120],
  ["M9", 206.160, 13.120],
  ["M9", 206.160, 19.120],
  ["M9", 214.160, 13.120],
  ["M9", 214.160, 19.120],
  ["M9", 246.160, 13.120],
  ["M9", 246.160, 19.120],
  ["M9", 254.160, 13.120],
  ["M9", 254.160, 19.120],
  ["M9", 286.160, 13.120],
  ["M9", 286.160, 19.120],
  ["M9", 294.160, 13.120],
  ["M9", 294.160, 19.120],
  ["M9", 326.160, 13.120],
  ["M9", 326.160, 19.120],
  ["M9", 334.160, 13.120],
  ["M9", 334.160, 19.120],
  ["M9", 366.160, 13.120],
  ["M9", 366.160, 19.120],
  ["M9", 374.160, 13.120],
  ["M9", 374.160, 19.120],
  ["M9", 406.160, 13.120],
  ["M9", 406.160, 19.120],
  ["M9", 414.160, 13.120],
  ["M9", 414.160, 19.120],
  ["M9", 446.160, 13.120],
  ["M9", 446.160, 19.120],
  ["M9", 454.160, 13.120],
  ["M9", 454.160, 19.120],
  ["M9", 486.160, 13.120],
  ["M9", 486.160, 19.120],
  ["M9", 494.160, 13.120],
  ["M9", 494.160, 19.120],
  ["M9", 526.160, 13.120],
  ["M9", 526.160, 19.120],
  ["M9", 534.160, 13.120],
  ["M9", 534.160, 19.120],
  ["M9", 566.160, 13.120],
  ["M9", 566.160, 19.120],
  ["M9", 574.160, 13.120],
  ["M9", 574.160, 19.120],
  ["M9", 606.160, 13.120],
  ["M9", 606.160, 19.120],
  ["M9", 614.160, 13.120],
  ["M9", 614.160, 19.120],
  ["M9", 646.160, 13.120],
  ["M9", 646.160, 19.120],
  ["M9", 654.160, 13.120],
  ["M9", 654.160, 19.120],
  ["M9", 686.160, 13.120],
  ["M9", 686.160, 19.120],
  ["M9", 694.160, 13.120],
  ["M9", 694.160, 19.120],
  ["M9", 726.160, 13.120],
  ["M9", 726.160, 19.120],
  ["M9", 734.160, 13.120],
  ["M9", 734.160, 19.120],
  ["M9", 766.160, 13.120],
  ["M9", 766.160, 19.120],
  ["M9", 774.160, 13.120],
  ["M9", 774.160, 19.120],
  ["M9", 806.160, 13.120],
  ["M9", 806.160, 19.120],
  ["M9", 814.160, 13.120],
  ["M9", 814.160, 19.120],
  ["M9", 846.160, 13.120],
  ["M9", 846.160, 19.120],
  ["M9", 854.160, 13.120],
  ["M9", 854.160, 19.120],
  ["M9", 886.160, 13.120],
  ["M9", 886.160, 19.120],
  ["M9", 894.160, 13.120],
  ["M9", 894.160, 19.120],
  ["M9", 926.160, 13.120],
  ["M9", 926.160, 19.120],
  ["M9", 934.160, 13.120],
  ["M9", 934.160, 19.120],
  ["M9", 966.160, 13.120],
  ["M9", 966.160, 19.120],
  ["M9", 974.160, 13.120],
  ["M9", 974.160, 19.120],
  ["M9", 6.160, 47.120],
  ["M9", 6.160, 53.120],
  ["M9", 6.160, 59.120],
  ["M9", 14.160, 47.120],
  ["M9", 14.160, 53.120],
  ["M9", 14.160, 59.120],
  ["M9", 46.160, 47.120],
  ["M9", 46.160, 53.120],
  ["M9", 46.160, 59.120],
  ["M9", 54.160, 47.120],
  ["M9", 54.160, 53.120],
  ["M9", 54.160, 59.120],
  ["M9", 86.160, 47.120],
  ["M9", 86.160, 53.120],
  ["M9", 86.160, 59.120],
  ["M9", 94.160, 47.120],
  ["M9", 94.160, 53.120],
  ["M9", 94.160, 59.120],
  ["M9", 126.160, 47.120],
  ["M9", 126.160, 53.120],
  ["M9", 126.160, 59.120],
  ["M9", 134.160, 47.120],
  ["M9", 134.160, 53.120],
  ["M9", 134.160, 59.120],
  ["M9", 166.160, 47.120],
  ["M9", 166.160, 53.120],
  ["M9", 166.160, 59.120],
  ["M9", 174.160, 47.120],
  ["M9", 174.160, 53.120],
  ["M9", 174.160, 59.120],
  ["M9", 206.160, 47.120],
  ["M9", 206.160, 53.120],
  ["M9", 206.160, 59.120],
  ["M9", 214.160, 47.120],
  ["M9", 214.160, 53.120],
  ["M9", 214.160, 59.120],
  ["M9", 246.160, 47.120],
  ["M9", 246.160, 53.120],
  ["M9", 246.160, 59.120],
  ["M9", 254.160, 47.120],
  ["M9", 254.160, 53.120],
  ["M9", 254.160, 59.120],
  ["M9", 286.160, 47.120],
  ["M9", 286.160, 53.120],
  ["M9", 286.160, 59.120],
  ["M9", 294.160, 47.120],
  ["M9", 294.160, 53.120],
  ["M9", 294.160, 59.120],
  ["M9", 326.160, 47.120],
  ["M9", 326.160, 53.120],
  ["M9", 326.160, 59.120],
  ["M9", 334.160, 47.120],
  ["M9", 334.160, 53.120],
  ["M9", 334.160, 59.120],
  ["M9", 366.160, 47.120],
  ["M9", 366.160, 53.120],
  ["M9", 366.160, 59.120],
  ["M9", 374.160, 47.120],
  ["M9", 374.160, 53.120],
  ["M9", 374.160, 59.120],
  ["M9", 406.160, 47.120],
  ["M9", 406.160, 53.120],
  ["M9", 406.160, 59.120],
  ["M9", 414.160, 47.120],
  ["M9", 414.160, 53.120],
  ["M9", 414.160, 59.120],
  ["M9", 446.160, 47.120],
  ["M9", 446.160, 53.120],
  ["M9", 446.160, 59.120],
  ["M9", 454.160, 47.120],
  ["M9", 454.160, 53.120],
  ["M9", 454.160, 59.120],
  ["M9", 486.160, 47.120],
  ["M9", 486.160, 53.120],
  ["M9", 486.160, 59.120],
  ["M9", 494.160, 47.120],
  ["M9", 494.160, 53.120],
  ["M9", 494.160, 59.120],
  ["M9", 526.160, 47.120],
  ["M9", 526.160, 53.120],
  ["M9", 526.160, 59.120],
  ["M9", 534.160, 47.120],
  ["M9", 534.160, 53.120],
  ["M9", 534.160, 59.120],
  ["M9", 566.160, 47.120],
  ["M9", 566.160, 53.120],
  ["M9", 566.160, 59.120],
  ["M9", 574.160, 47.120],
  ["M9", 574.160, 53.120],
  ["M9", 574.160, 59.120],
  ["M9", 606.160, 47.120],
  ["M9", 606.160, 53.120],
  ["M9", 606.160, 59.120],
  ["M9", 614.160, 47.120],
  ["M9", 614.160, 53.120],
  ["M9", 614.160, 59.120],
  ["M9", 646.160, 47.120],
  ["M9", 646.160, 53.120],
  ["M9", 646.160, 59.120],
  ["M9", 654.160, 47.120],
  ["M9", 654.160, 53.120],
  ["M9", 654.160, 59.120],
  ["M9", 686.160, 47.120],
  ["M9", 686.160, 53.120],
  ["M9", 686.160, 59.120],
  ["M9", 694.160, 47.120],
  ["M9", 694.160, 53.120],
  ["M9", 694.160, 59.120],
  ["M9", 726.160, 47.120],
  ["M9", 726.160, 53.120],
  ["M9", 726.160, 59.120],
  ["M9", 734.160, 47.120],
  ["M9", 734.160, 53.120],
  ["M9", 734.160, 59.120],
  ["M9", 766.160, 47.120],
  ["M9", 766.160, 53.120],
  ["M9", 766.160, 59.120],
  ["M9", 774.160, 47.120],
  ["M9", 774.160, 53.120],
  ["M9", 774.160, 59.120],
  ["M9", 806.160, 47.120],
  ["M9", 806.160, 53.120],
  ["M9", 806.160, 59.120],
  ["M9", 814.160, 47.120],
  ["M9", 814.160, 53.120],
  ["M9", 814.160, 59.120],
  ["M9", 846.160, 47.120],
  ["M9", 846.160, 53.120],
  ["M9", 846.160, 59.120],
  ["M9", 854.160, 47.120],
  ["M9", 854.160, 53.120],
  ["M9", 854.160, 59.120],
  ["M9", 886.160, 47.120],
  ["M9", 886.160, 53.120],
  ["M9", 886.160, 59.120],
  ["M9", 894.160, 47.120],
  ["M9", 894.160, 53.120],
  ["M9", 894.160, 59.120],
  ["M9", 926.160, 47.120],
  ["M9", 926.160, 53.120],
  ["M9", 926.160, 59.120],
  ["M9", 934.160, 47.120],
  ["M9", 934.160, 53.120],
  ["M9", 934.160, 59.120],
  ["M9", 966.160, 47.120],
  ["M9", 966.160, 53.120],
  ["M9", 966.160, 59.120],
  ["M9", 974.160, 47.120],
  ["M9", 974.160, 53.120],
  ["M9", 974.160, 59.120],
  ["M9", 6.160, 87.120],
  ["M9", 6.160, 93.120],
  ["M9", 6.160, 99.120],
  ["M9", 14.160, 87.120],
  ["M9", 14.160, 93.120],
  ["M9", 14.160, 99.120],
  ["M9", 46.160, 87.120],
  ["M9", 46.160, 93.120],
  ["M9", 46.160, 99.120],
  ["M9", 54.160, 87.120],
  ["M9", 54.160, 93.120],
  ["M9", 54.160, 99.120],
  ["M9", 86.160, 87.120],
  ["M9", 86.160, 93.120],
  ["M9", 86.160, 99.120],
  ["M9", 94.160, 87.120],
  ["M9", 94.160, 93.120],
  ["M9", 94.160, 99.120],
  ["M9", 126.160, 87.120],
  ["M9", 126.160, 93.120],
  ["M9", 126.160, 99.120],
  ["M9", 134.160, 87.120],
  ["M9", 134.160, 93.120],
  ["M9", 134.160, 99.120],
  ["M9", 166.160, 87.120],
  ["M9", 166.160, 93.120],
  ["M9", 166.160, 99.120],
  ["M9", 174.160, 87.120],
  ["M9", 174.160, 93.120],
  ["M9", 174.160, 99.120],
  ["M9", 206.160, 87.120],
  ["M9", 206.160, 93.120],
  ["M9", 206.160, 99.120],
  ["M9", 214.160, 87.120],
  ["M9", 214.160, 93.120],
  ["M9", 214.160, 99.120],
  ["M9", 246.160, 87.120],
  ["M9", 246.160, 93.120],
  ["M9", 246.160, 99.120],
  ["M9", 254.160, 87.120],
  ["M9", 254.160, 93.120],
  ["M9", 254.160, 99.120],
  ["M9", 286.160, 87.120],
  ["M9", 286.160, 93.120],
  ["M9", 286.160, 99.120],
  ["M9", 294.160, 87.120],
  ["M9", 294.160, 93.120],
  ["M9", 294.160, 99.120],
  ["M9", 326.160, 87.120],
  ["M9", 326.160, 93.120],
  ["M9", 326.160, 99.120],
  ["M9", 334.160, 87.120],
  ["M9", 334.160, 93.120],
  ["M9", 334.160, 99.120],
  ["M9", 366.160, 87.120],
  ["M9", 366.160, 93.120],
  ["M9", 366.160, 99.120],
  ["M9", 374.160, 87.120],
  ["M9", 374.160, 93.120],
  ["M9", 374.160, 99.120],
  ["M9", 406.160, 87.120],
  ["M9", 406.160, 93.120],
  ["M9", 406.160, 99.120],
  ["M9", 414.160, 87.120],
  ["M9", 414.160, 93.120],
  ["M9", 414.160, 99.120],
  ["M9", 446.160, 87.120],
  ["M9", 446.160, 93.120],
  ["M9", 446.160, 99.120],
  ["M9", 454.160, 87.120],
  ["M9", 454.160, 93.120],
  ["M9", 454.160, 99.120],
  ["M9", 486.160, 87.120],
  ["M9", 486.160, 93.120],
  ["M9", 486.160, 99.120],
  ["M9", 494.160, 87.120],
  ["M9", 494.160, 93.120],
  ["M9", 494.160, 99.120],
  ["M9", 526.160, 87.120],
  ["M9", 526.160, 93.120],
  ["M9", 526.160, 99.120],
  ["M9", 534.160, 87.120],
  ["M9", 534.160, 93.120],
  ["M9", 534.160, 99.120],
  ["M9", 566.160, 87.120],
  ["M9", 566.160, 93.120],
  ["M9", 566.160, 99.120],
  ["M9", 574.160, 87.120],
  ["M9", 574.160, 93.120],
  ["M9", 574.160, 99.120],
  ["M9", 606.160, 87.120],
  ["M9", 606.160, 93.120],
  ["M9", 606.160, 99.120],
  ["M9", 614.160, 87.120],
  ["M9", 614.160, 93.120],
  ["M9", 614.160, 99.120],
  ["M9", 646.160, 87.120],
  ["M9", 646.160, 93.120],
  ["M9", 646.160, 99.120],
  ["M9", 654.160, 87.120],
  ["M9", 654.160, 93.120],
  ["M9", 654.160, 99.120],
  ["M9", 686.160, 87.120],
  ["M9", 686.160, 93.120],
  ["M9", 686.160, 99.120],
  ["M9", 694.160, 87.120],
  ["M9", 694.160, 93.120],
  ["M9", 694.160, 99.120],
  ["M9", 726.160, 87.120],
  ["M9", 726.160, 93.120],
  ["M9", 726.160, 99.120],
  ["M9", 734.160, 87.120],
  ["M9", 734.160, 93.120],
  ["M9", 734.160, 99.120],
  ["M9", 766.160, 87.120],
  ["M9", 766.160, 93.120],
  ["M9", 766.160, 99.120],
  ["M9", 774.160, 87.120],
  ["M9", 774.160, 93.120],
  ["M9", 774.160, 99.120],
  ["M9", 806.160, 87.120],
  ["M9", 806.160, 93.120],
  ["M9", 806.160, 99.120],
  ["M9", 814.160, 87.120],
  ["M9", 814.160, 93.120],
  ["M9", 814.160, 99.120],
  ["M9", 846.160, 87.120],
  ["M9", 846.160, 93.120],
  ["M9", 846.160, 99.120],
  ["M9", 854.160, 87.120],
  ["M9", 854.160, 93.120],
  ["M9", 854.160, 99.120],
  ["M9", 886.160, 87.120],
  ["M9", 886.160, 93.120],
  ["M9", 886.160, 99.120],
  ["M9", 894.160, 87.120],
  ["M9", 894.160, 93.120],
  ["M9", 894.160, 99.120],
  ["M9", 926.160, 87.120],
  ["M9", 926.160, 93.120],
  ["M9", 926.160, 99.120],
  ["M9", 934.160, 87.120],
  ["M9", 934.160, 93.120],
  ["M9", 934.160, 99.120],
  ["M9", 966.160, 87.120],
  ["M9", 966.160, 93.120],
  ["M9", 966.160, 99.120],
  ["M9", 974.160, 87.120],
  ["M9", 974.160, 93.120],
  ["M9", 974.160, 99.120],
  ["M9", 6.160, 127.120],
  ["M9", 6.160, 133.120],
  ["M9", 6.160, 139.120],
  ["M9", 14.160, 127.120],
  ["M9", 14.160, 133.120],
  ["M9", 14.160, 139.120],
  ["M9", 46.160, 127.120],
  ["M9", 46.160, 133.120],
  ["M9", 46.160, 139.120],
  ["M9", 54.160, 127.120],
  ["M9", 54.160, 133.120],
  ["M9", 54.160, 139.120],
  ["M9", 86.160, 127.120],
  ["M9", 86.160, 133.120],
  ["M9", 86.160, 139.120],
  ["M9", 94.160, 127.120],
  ["M9", 94.160, 133.120],
  ["M9", 94.160, 139.120],
  ["M9", 126.160, 127.120],
  ["M9", 126.160, 133.120],
  ["M9", 126.160, 139.120],
  ["M9", 134.160, 127.120],
  ["M9", 134.160, 133.120],
  ["M9", 134.160, 139.120],
  ["M9", 166.160, 127.120],
  ["M9", 166.160, 133.120],
  ["M9", 166.160, 139.120],
  ["M9", 174.160, 127.120],
  ["M9", 174.160, 133.120],
  ["M9", 174.160, 139.120],
  ["M9", 206.160, 127.120],
  ["M9", 206.160, 133.120],
  ["M9", 206.160, 139.120],
  ["M9", 214.160, 127.120],
  ["M9", 214.160, 133.120],
  ["M9", 214.160, 139.120],
  ["M9", 246.160, 127.120],
  ["M9", 246.160, 133.120],
  ["M9", 246.160, 139.120],
  ["M9", 254.160, 127.120],
  ["M9", 254.160, 133.120],
  ["M9", 254.160, 139.120],
  ["M9", 286.160, 127.120],
  ["M9", 286.160, 133.120],
  ["M9", 286.160, 139.120],
  ["M9", 294.160, 127.120],
  ["M9", 294.160, 133.120],
  ["M9", 294.160, 139.120],
  ["M9", 326.160, 127.120],
  ["M9", 326.160, 133.120],
  ["M9", 326.160, 139.120],
  ["M9", 334.160, 127.120],
  ["M9", 334.160, 133.120],
  ["M9", 334.160, 139.120],
  ["M9", 366.160, 127.120],
  ["M9", 366.160, 133.120],
  ["M9", 366.160, 139.120],
  ["M9", 374.160, 127.120],
  ["M9", 374.160, 133.120],
  ["M9", 374.160, 139.120],
  ["M9", 406.160, 127.120],
  ["M9", 406.160, 133.120],
  ["M9", 406.160, 139.120],
  ["M9", 414.160, 127.120],
  ["M9", 414.160, 133.120],
  ["M9", 414.160, 139.120],
  ["M9", 446.160, 127.120],
  ["M9", 446.160, 133.120],
  ["M9", 446.160, 139.120],
  ["M9", 454.160, 127.120],
  ["M9", 454.160, 133.120],
  ["M9", 454.160, 139.120],
  ["M9", 486.160, 127.120],
  ["M9", 486.160, 133.120],
  ["M9", 486.160, 139.120],
  ["M9", 494.160, 127.120],
  ["M9", 494.160, 133.120],
  ["M9", 494.160, 139.120],
  ["M9", 526.160, 127.120],
  ["M9", 526.160, 133.120],
  ["M9", 526.160, 139.120],
  ["M9", 534.160, 127.120],
  ["M9", 534.160, 133.120],
  ["M9", 534.160, 139.120],
  ["M9", 566.160, 127.120],
  ["M9", 566.160, 133.120],
  ["M9", 566.160, 139.120],
  ["M9", 574.160, 127.120],
  ["M9", 574.160, 133.120],
  ["M9", 574.160, 139.120],
  ["M9", 606.160, 127.120],
  ["M9", 606.160, 133.120],
  ["M9", 606.160, 139.120],
  ["M9", 614.160, 127.120],
  ["M9", 614.160, 133.120],
  ["M9", 614.160, 139.120],
  ["M9", 646.160, 127.120],
  ["M9", 646.160, 133.120],
  ["M9", 646.160, 139.120],
  ["M9", 654.160, 127.120],
  ["M9", 654.160, 133.120],
  ["M9", 654.160, 139.120],
  ["M9", 686.160, 127.120],
  ["M9", 686.160, 133.120],
  ["M9", 686.160, 139.120],
  ["M9", 694.160, 127.120],
  ["M9", 694.160, 133.120],
  ["M9", 694.160, 139.120],
  ["M9", 726.160, 127.120],
  ["M9", 726.160, 133.120],
  ["M9", 726.160, 139.120],
  ["M9", 734.160, 127.120],
  ["M9", 734.160, 133.120],
  ["M9", 734.160, 139.120],
  ["M9", 766.160, 127.120],
  ["M9", 766.160, 133.120],
  ["M9", 766.160, 139.120],
  ["M9", 774.160, 127.120],
  ["M9", 774.160, 133.120],
  ["M9", 774.160, 139.120],
  ["M9", 806.160, 127.120],
  ["M9", 806.160, 133.120],
  ["M9", 806.160, 139.120],
  ["M9", 814.160, 127.120],
  ["M9", 814.160, 133.120],
  ["M9", 814.160, 139.120],
  ["M9", 846.160, 127.120],
  ["M9", 846.160, 133.120],
  ["M9", 846.160, 139.120],
  ["M9", 854.160, 127.120],
  ["M9", 854.160, 133.120],
  ["M9", 854.160, 139.120],
  ["M9", 886.160, 127.120],
  ["M9", 886.160, 133.120],
  ["M9", 886.160, 139.120],
  ["M9", 894.160, 127.120],
  ["M9", 894.160, 133.120],
  ["M9", 894.160, 139.120],
  ["M9", 926.160, 127.120],
  ["M9", 926.160, 133.120],
  ["M9", 926.160, 139.120],
  ["M9", 934.160, 127.120],
  ["M9", 934.160, 133.120],
  ["M9", 934.160, 139.120],
  ["M9", 966.160, 127.120],
  ["M9", 966.160, 133.120],
  ["M9", 966.160, 139.120],
  ["M9", 974.160, 127.120],
  ["M9", 974.160, 133.120],
  ["M9", 974.160, 139.120],
]
sources.VSS = [
  ["M9", 26.160, 27.120],
  ["M9", 26.160, 33.120],
  ["M9", 26.160, 39.120],
  ["M9", 34.160, 27.120],
  ["M9", 34.160, 33.120],
  ["M9", 34.160, 39.120],
  ["M9", 66.160, 27.120],
  ["M9", 66.160, 33.120],
  ["M9", 66.160, 39.120],
  ["M9", 74.160, 27.120],
  ["M9", 74.160, 33.120],
  ["M9", 74.160, 39.120],
  ["M9", 106.160, 27.120],
  ["M9", 106.160, 33.120],
  ["M9", 106.160, 39.120],
  ["M9", 114.160, 27.120],
  ["M9", 114.160, 33.120],
  ["M9", 114.160, 39.120],
  ["M9", 146.160, 27.120],
  ["M9", 146.160, 33.120],
  ["M9", 146.160, 39.120],
  ["M9", 154.160, 27.120],
  ["M9", 154.160, 33.120],
  ["M9", 154.160, 39.120],
  ["M9", 186.160, 27.120],
  ["M9", 186.160, 33.120],
  ["M9", 186.160, 39.120],
  ["M9", 194.160, 27.120],
  ["M9", 194.160, 33.120],
  ["M9", 194.160, 39.120],
  ["M9", 226.160, 27.120],
  ["M9", 226.160, 33.120],
  ["M9", 226.160, 39.120],
  ["M9", 234.160, 27.120],
  ["M9", 234.160, 33.120],
  ["M9", 234.160, 39.120],
  ["M9", 266.160, 27.120],
  ["M9", 266.160, 33.120],
  ["M9", 266.160, 39.120],
  ["M9", 274.160, 27.120],
  ["M9", 274.160, 33.120],
  ["M9", 274.160, 39.120],
  ["M9", 306.160, 27.120],
  ["M9", 306.160, 33.120],
  ["M9", 306.160, 39.120],
  ["M9", 314.160, 27.120],
  ["M9", 314.160, 33.120],
  ["M9", 314.160, 39.120],
  ["M9", 346.160, 27.120],
  ["M9", 346.160, 33.120],
  ["M9", 346.160, 39.120],
  ["M9", 354.160, 27.120],
  ["M9", 354.160, 33.120],
  ["M9", 354.160, 39.120],
  ["M9", 386.160, 27.120],
  ["M9", 386.160, 33.120],
  ["M9", 386.160, 39.120],
  ["M9", 394.160, 27.120],
  ["M9", 394.160, 33.120],
  ["M9", 394.160, 39.120],
  ["M9", 426.160, 27.120],
  ["M9", 426.160, 33.120],
  ["M9", 426.160, 39.120],
  ["M9", 434.160, 27.120],
  ["M9", 434.160, 33.120],
  ["M9", 434.160, 39.120],
  ["M9", 466.160, 27.120],
  ["M9", 466.160, 33.120],
  ["M9", 466.160, 39.120],
  ["M9", 474.160, 27.120],
  ["M9", 474.160, 33.120],
  ["M9", 474.160, 39.120],
  ["M9", 506.160, 27.120],
  ["M9", 506.160, 33.120],
  ["M9", 506.160, 39.120],
  ["M9", 514.160, 27.120],
  ["M9", 514.160, 33.120],
  ["M9", 514.160, 39.120],
  ["M9", 546.160, 27.120],
  ["M9", 546.160, 33.120],
  ["M9", 546.160, 39.120],
  ["M9", 554.160, 27.120],
  ["M9", 554.160, 33.120],
  ["M9", 554.160, 39.120],
  ["M9", 586.160, 27.120],
  ["M9", 586.160, 33.120],
  ["M9", 586.160, 39.120],
  ["M9", 594.160, 27.120],
  ["M9", 594.160, 33.120],
  ["M9", 594.160, 39.120],
  ["M9", 626.160, 27.120],
  ["M9", 626.160, 33.120],
  ["M9", 626.160, 39.120],
  ["M9", 634.160, 27.120],
  ["M9", 634.160, 33.120],
  ["M9", 634.160, 39.120],
  ["M9", 666.160, 27.120],
  ["M9", 666.160, 33.120],
  ["M9", 666.160, 39.120],
  ["M9", 674.160, 27.120],
  ["M9", 674.160, 33.120],
  ["M9", 674.160, 39.120],
  ["M9", 706.160, 27.120],
  ["M9", 706.160, 33.120],
  ["M9", 706.160, 39.120],
  ["M9", 714.160, 27.120],
  ["M9", 714.160, 33.120],
  ["M9", 714.160, 39.120],
  ["M9", 746.160, 27.120],
  ["M9", 746.160, 33.120],
  ["M9", 746.160, 39.120],
  ["M9", 754.160, 27.120],
  ["M9", 754.160, 33.120],
  ["M9", 754.160, 39.120],
  ["M9", 786.160, 27.120],
  ["M9", 786.160, 33.120],
  ["M9", 786.160, 39.120],
  ["M9", 794.160, 27.120],
  ["M9", 794.160, 33.120],
  ["M9", 794.160, 39.120],
  ["M9", 826.160, 27.120],
  ["M9", 826.160, 33.120],
  ["M9", 826.160, 39.120],
  ["M9", 834.160, 27.120],
  ["M9", 834.160, 33.120],
  ["M9", 834.160, 39.120],
  ["M9", 866.160, 27.120],
  ["M9", 866.160, 33.120],
  ["M9", 866.160, 39.120],
  ["M9", 874.160, 27.120],
  ["M9", 874.160, 33.120],
  ["M9", 874.160, 39.120],
  ["M9", 906.160, 27.120],
  ["M9", 906.160, 33.120],
  ["M9", 906.160, 39.120],
  ["M9", 914.160, 27.120],
  ["M9", 914.160, 33.120],
  ["M9", 914.160, 39.120],
  ["M9", 946.160, 27.120],
  ["M9", 946.160, 33.120],
  ["M9", 946.160, 39.120],
  ["M9", 954.160, 27.120],
  ["M9", 954.160, 33.120],
  ["M9", 954.160, 39.120],
  ["M9", 986.160, 27.120],
  ["M9", 986.160, 33.120],
  ["M9", 986.160, 39.120],
  ["M9", 994.160, 27.120],
  ["M9", 994.160, 33.120],
  ["M9", 994.160, 39.120],
  ["M9", 26.160, 67.120],
  ["M9", 26.160, 73.120],
  ["M9", 26.160, 79.120],
  ["M9", 34.160, 67.120],
  ["M9", 34.160, 73.120],
  ["M9", 34.160, 79.120],
  ["M9", 66.160, 67.120],
  ["M9", 66.160, 73.120],
  ["M9", 66.160, 79.120],
  ["M9", 74.160, 67.120],
  ["M9", 74.160, 73.120],
  ["M9", 74.160, 79.120],
  ["M9", 106.160, 67.120],
  ["M9", 106.160, 73.120],
  ["M9", 106.160, 79.120],
  ["M9", 114.160, 67.120],
  ["M9", 114.160, 73.120],
  ["M9", 114.160, 79.120],
  ["M9", 146.160, 67.120],
  ["M9", 146.160, 73.120],
  ["M9", 146.160, 79.120],
  ["M9", 154.160, 67.120],
  ["M9", 154.160, 73.120],
  ["M9", 154.160, 79.120],
  ["M9", 186.160, 67.120],
  ["M9", 186.160, 73.120],
  ["M9", 186.160, 79.120],
  ["M9", 194.160, 67.120],
  ["M9", 194.160, 73.120],
  ["M9", 194.160, 79.120],
  ["M9", 226.160, 67.120],
  ["M9", 226.160, 73.120],
  ["M9", 226.160, 79.120],
  ["M9", 234.160, 67.120],
  ["M9", 234.160, 73.120],
  ["M9", 234.160, 79.120],
  ["M9", 266.160, 67.120],
  ["M9", 266.160, 73.120],
  ["M9", 266.160, 79.120],
  ["M9", 274.160, 67.120],
  ["M9", 274.160, 73.120],
  ["M9", 274.160, 79.120],
  ["M9", 306.160, 67.120],
  ["M9", 306.160, 73.120],
  ["M9", 306.160, 79.120],
  ["M9", 314.160, 67.120],
  ["M9", 314.160, 73.120],
  ["M9", 314.160, 79.120],
  ["M9", 346.160, 67.120],
  ["M9", 346.160, 73.120],
  ["M9", 346.160, 79.120],
  ["M9", 354.160, 67.120],
  ["M9", 354.160, 73.120],
  ["M9", 354.160, 79.120],
  ["M9", 386.160, 67.120],
  ["M9", 386.160, 73.120],
  ["M9", 386.160, 79.120],
  ["M9", 394.160, 67.120],
  ["M9", 394.160, 73.120],
  ["M9", 394.160, 79.120],
  ["M9", 426.160, 67.120],
  ["M9", 426.160, 73.120],
  ["M9", 426.160, 79.120],
  ["M9", 434.160, 67.120],
  ["M9", 434.160, 73.120],
  ["M9", 434.160, 79.120],
  ["M9", 466.160, 67.120],
  ["M9", 466.160, 73.120],
  ["M9", 466.160, 79.120],
  ["M9", 474.160, 67.120],
  ["M9", 474.160, 73.120],
  ["M9", 474.160, 79.120],
  ["M9", 506.160, 67.120],
  ["M9", 506.160, 73.120],
  ["M9", 506.160, 79.120],
  ["M9", 514.160, 67.120],
  ["M9", 514.160, 73.120],
  ["M9", 514.160, 79.120],
  ["M9", 546.160, 67.120],
  ["M9", 546.160, 73.120],
  ["M9", 546.160, 79.120],
  ["M9", 554.160, 67.120],
  ["M9", 554.160, 73.120],
  ["M9", 554.160, 79.120],
  ["M9", 586.160, 67.120],
  ["M9", 586.160, 73.120],
  ["M9", 586.160, 79.120],
  ["M9", 594.160, 67.120],
  ["M9", 594.160, 73.120],
  ["M9", 594.160, 79.120],
  ["M9", 626.160, 67.120],
  ["M9", 626.160, 73.120],
  ["M9", 626.160, 79.120],
  ["M9", 634.160, 67.120],
  ["M9", 634.160, 73.120],
  ["M9", 634.160, 79.120],
  ["M9", 666.160, 67.120],
  ["M9", 666.160, 73.120],
  ["M9", 666.160, 79.120],
  ["M9", 674.160, 67.120],
  ["M9", 674.160, 73.120],
  ["M9", 674.160, 79.120],
  ["M9", 706.160, 67.120],
  ["M9", 706.160, 73.120],
  ["M9", 706.160, 79.120],
  ["M9", 714.160, 67.120],
  ["M9", 714.160, 73.120],
  ["M9", 714.160, 79.120],
  ["M9", 746.160, 67.120],
  ["M9", 746.160, 73.120],
  ["M9", 746.160, 79.120],
  ["M9", 754.160, 67.120],
  ["M9", 754.160, 73.120],
  ["M9", 754.160, 79.120],
  ["M9", 786.160, 67.120],
  ["M9", 786.160, 73.120],
  ["M9", 786.160, 79.120],
  ["M9", 794.160, 67.120],
  ["M9", 794.160, 73.120],
  ["M9", 794.160, 79.120],
  ["M9", 826.160, 67.120],
  ["M9", 826.160, 73.120],
  ["M9", 826.160, 79.120],
  ["M9", 834.160, 67.120],
  ["M9", 834.160, 73.120],
  ["M9", 834.160, 79.120],
  ["M9", 866.160, 67.120],
  ["M9", 866.160, 73.120],
  ["M9", 866.160, 79.120],
  ["M9", 874.160, 67.120],
  ["M9", 874.160, 73.120],
  ["M9", 874.160, 79.120],
  ["M9", 906.160, 67.120],
  ["M9", 906.160, 73.120],
  ["M9", 906.160, 79.120],
  ["M9", 914.160, 67.120],
  ["M9", 914.160, 73.120],
  ["M9", 914.160, 79.120],
  ["M9", 946.160, 67.120],
  ["M9", 946.160, 73.120],
  ["M9", 946.160, 79.120],
  ["M9", 954.160, 67.120],
  ["M9", 954.160, 73.120],
  ["M9", 954.160, 79.120],
  ["M9", 986.160, 67.120],
  ["M9", 986.160, 73.120],
  ["M9", 986.160, 79.120],
  ["M9", 994.160, 67.120],
  ["M9", 994.160, 73.120],
  ["M9", 994.160, 79.120],
  ["M9", 26.160, 107.120],
  ["M9", 26.160, 113.120],
  ["M9", 26.160, 119.120],
  ["M9", 34.160, 107.120],
  ["M9", 34.160, 113.120],
  ["M9", 34.160, 119.120],
  ["M9", 66.160, 107.120],
  ["M9", 66.160, 113.120],
  ["M9", 66.160, 119.120],
  ["M9", 74.160, 107.120],
  ["M9", 74.160, 113.120],
  ["M9", 74.160, 119.120],
  ["M9", 106.160, 107.120],
  ["M9", 106.160, 113.120],
  ["M9", 106.160, 119.120],
  ["M9", 114.160, 107.120],
  ["M9", 114.160, 113.120],
  ["M9", 114.160, 119.120],
  ["M9", 146.160, 107.120],
  ["M9", 146.160, 113.120],
  ["M9", 146.160, 119.120],
  ["M9", 154.160, 107.120],
  ["M9", 154.160, 113.120],
  ["M9", 154.160, 119.120],
  ["M9", 186.160, 107.120],
  ["M9", 186.160, 113.120],
  ["M9", 186.160, 119.120],
  ["M9", 194.160, 107.120],
  ["M9", 194.160, 113.120],
  ["M9", 194.160, 119.120],
  ["M9", 226.160, 107.120],
  ["M9", 226.160, 113.120],
  ["M9", 226.160, 119.120],
  ["M9", 234.160, 107.120],
  ["M9", 234.160, 113.120],
  ["M9", 234.160, 119.120],
  ["M9", 266.160, 107.120],
  ["M9", 266.160, 113.120],
  ["M9", 266.160, 119.120],
  ["M9", 274.160, 107.120],
  ["M9", 274.160, 113.120],
  ["M9", 274.160, 119.120],
  ["M9", 306.160, 107.120],
  ["M9", 306.160, 113.120],
  ["M9", 306.160, 119.120],
  ["M9", 314.160, 107.120],
  ["M9", 314.160, 113.120],
  ["M9", 314.160, 119.120],
  ["M9", 346.160, 107.120],
  ["M9", 346.160, 113.120],
  ["M9", 346.160, 119.120],
  ["M9", 354.160, 107.120],
  ["M9", 354.160, 113.120],
  ["M9", 354.160, 119.120],
  ["M9", 386.160, 107.120],
  ["M9", 386.160, 113.120],
  ["M9", 386.160, 119.120],
  ["M9", 394.160, 107.120],
  ["M9", 394.160, 113.120],
  ["M9", 394.160, 119.120],
  ["M9", 426.160, 107.120],
  ["M9", 426.160, 113.120],
  ["M9", 426.160, 119.120],
  ["M9", 434.160, 107.120],
  ["M9", 434.160, 113.120],
  ["M9", 434.160, 119.120],
  ["M9", 466.160, 107.120],
  ["M9", 466.160, 113.120],
  ["M9", 466.160, 119.120],
  ["M9", 474.160, 107.120],
  ["M9", 474.160, 113.120],
  ["M9", 474.160, 119.120],
  ["M9", 506.160, 107.120],
  ["M9", 506.160, 113.120],
  ["M9", 506.160, 119.120],
  ["M9", 514.160, 107.120],
  ["M9", 514.160, 113.120],
  ["M9", 514.160, 119.120],
  ["M9", 546.160, 107.120],
  ["M9", 546.160, 113.120],
  ["M9", 546.160, 119.120],
  ["M9", 554.160, 107.120],
  ["M9", 554.160, 113.120],
  ["M9", 554.160, 119.120],
  ["M9", 586.160, 107.120],
  ["M9", 586.160, 113.120],
  ["M9", 586.160, 119.120],
  ["M9", 594.160, 107.120],
  ["M9", 594.160, 113.120],
  ["M9", 594.160, 119.120],
  ["M9", 626.160, 107.120],
  ["M9", 626.160, 113.120],
  ["M9", 626.160, 119.120],
  ["M9", 634.160, 107.120],
  ["M9", 634.160, 113.120],
  ["M9", 634.160, 119.120],
  ["M9", 666.160, 107.120],
  ["M9", 666.160, 113.120],
  ["M9", 666.160, 119.120],
  ["M9", 674.160, 107.120],
  ["M9", 674.160, 113.120],
  ["M9", 674.160, 119.120],
  ["M9", 706.160, 107.120],
  ["M9", 706.160, 113.120],
  ["M9", 706.160, 119.120],
  ["M9", 714.160, 107.120],
  ["M9", 714.160, 113.120],
  ["M9", 714.160, 119.120],
  ["M9", 746.160, 107.120],
  ["M9", 746.160, 113.120],
  ["M9", 746.160, 119.120],
  ["M9", 754.160, 107.120],
  ["M9", 754.160, 113.120],
  ["M9", 754.160, 119.120],
  ["M9", 786.160, 107.120],
  ["M9", 786.160, 113.120],
  ["M9", 786.160, 119.120],
  ["M9", 794.160, 107.120],
  ["M9", 794.160, 113.120],
  ["M9", 794.160, 119.120],
  ["M9", 826.160, 107.120],
  ["M9", 826.160, 113.120],
  ["M9", 826.160, 119.120],
  ["M9", 834.160, 107.120],
  ["M9", 834.160, 113.120],
  ["M9", 834.160, 119.120],
  ["M9", 866.160, 107.120],
  ["M9", 866.160, 113.120],
  ["M9", 866.160, 119.120],
  ["M9", 874.160, 107.120],
  ["M9", 874.160, 113.120],
  ["M9", 874.160, 119.120],
  ["M9", 906.160, 107.120],
  ["M9", 906.160, 113.120],
  ["M9", 906.160, 119.120],
  ["M9", 914.160, 107.120],
  ["M9", 914.160, 113.120],
  ["M9", 914.160, 119.120],
  ["M9", 946.160, 107.120],
  ["M9", 946.160, 113.120],
  ["M9", 946.160, 119.120],
  ["M9", 954.160, 107.120],
  ["M9", 954.160, 113.120],
  ["M9", 954.160, 119.120],
  ["M9", 986.160, 107.120],
  ["M9", 986.160, 113.120],
  ["M9", 986.160, 119.120],
  ["M9", 994.160, 107.120],
  ["M9", 994.160, 113.120],
  ["M9", 994.160, 119.120],
  ["M9", 26.160, 147.120],
  ["M9", 26.160, 153.120],
  ["M9", 26.160, 159.120],
  ["M9", 34.160, 147.120],
  ["M9", 34.160, 153.120],
  ["M9", 34.160, 159.120],
  ["M9", 66.160, 147.120],
  ["M9", 66.160, 153.120],
  ["M9", 66.160, 159.120],
  ["M9", 74.160, 147.120],
  ["M9", 74.160, 153.120],
  ["M9", 74.160, 159.120],
  ["M9", 106.160, 147.120],
  ["M9", 106.160, 153.120],
  ["M9", 106.160, 159.120],
  ["M9", 114.160, 147.120],
  ["M9", 114.160, 153.120],
  ["M9", 114.160, 159.120],
  ["M9", 146.160, 147.120],
  ["M9", 146.160, 153.120],
  ["M9", 146.160, 159.120],
  ["M9", 154.160, 147.120],
  ["M9", 154.160, 153.120],
  ["M9", 154.160, 159.120],
  ["M9", 186.160, 147.120],
  ["M9", 186.160, 153.120],
  ["M9", 186.160, 159.120],
  ["M9", 194.160, 147.120],
  ["M9", 194.160, 153.120],
  ["M9", 194.160, 159.120],
  ["M9", 226.160, 147.120],
  ["M9", 226.160, 153.120],
  ["M9", 226.160, 159.120],
  ["M9", 234.160, 147.120],
  ["M9", 234.160, 153.120],
  ["M9", 234.160, 159.120],
  ["M9", 266.160, 147.120],
  ["M9", 266.160, 153.120],
  ["M9", 266.160, 159.120],
  ["M9", 274.160, 147.120],
  ["M9", 274.160, 153.120],
  ["M9", 274.160, 159.120],
  ["M9", 306.160, 147.120],
  ["M9", 306.160, 153.120],
  ["M9", 306.160, 159.120],
  ["M9", 314.160, 147.120],
  ["M9", 314.160, 153.120],
  ["M9", 314.160, 159.120],
  ["M9", 346.160, 147.120],
  ["M9", 346.160, 153.120],
  ["M9", 346.160, 159.120],
  ["M9", 354.160, 147.120],
  ["M9", 354.160, 153.120],
  ["M9", 354.160, 159.120],
  ["M9", 386.160, 147.120],
  ["M9", 386.160, 153.120],
  ["M9", 386.160, 159.120],
  ["M9", 394.160, 147.120],
  ["M9", 394.160, 153.120],
  ["M9", 394.160, 159.120],
  ["M9", 426.160, 147.120],
  ["M9", 426.160, 153.120],
  ["M9", 426.160, 159.120],
  ["M9", 434.160, 147.120],
  ["M9", 434.160, 153.120],
  ["M9", 434.160, 159.120],
  ["M9", 466.160, 147.120],
  ["M9", 466.160, 153.120],
  ["M9", 466.160, 159.120],
  ["M9", 474.160, 147.120],
  ["M9", 474.160, 153.120],
  ["M9", 474.160, 159.120],
  ["M9", 506.160, 147.120],
  ["M9", 506.160, 153.120],
  ["M9", 506.160, 159.120],
  ["M9", 514.160, 147.120],
  ["M9", 514.160, 153.120],
  ["M9", 514.160, 159.120],
  ["M9", 546.160, 147.120],
  ["M9", 546.160, 153.120],
  ["M9", 546.160, 159.120],
  ["M9", 554.160, 147.120],
  ["M9", 554.160, 153.120],
  ["M9", 554.160, 159.120],
  ["M9", 586.160, 147.120],
  ["M9", 586.160, 153.120],
  ["M9", 586.160, 159.120],
  ["M9", 594.160, 147.120],
  ["M9", 594.160, 153.120],
  ["M9", 594.160, 159.120],
  ["M9", 626.160, 147.120],
  ["M9", 626.160, 153.120],
  ["M9", 626.160, 159.120],
  ["M9", 634.160, 147.120],
  ["M9", 634.160, 153.120],
  ["M9", 634.160, 159.120],
  ["M9", 666.160, 147.120],
  ["M9", 666.160, 153.120],
  ["M9", 666.160, 159.120],
  ["M9", 674.160, 147.120],
  ["M9", 674.160, 153.120],
  ["M9", 674.160, 159.120],
  ["M9", 706.160, 147.120],
  ["M9", 706.160, 153.120],
  ["M9", 706.160, 159.120],
  ["M9", 714.160, 147.120],
  ["M9", 714.160, 153.120],
  ["M9", 714.160, 159.120],
  ["M9", 746.160, 147.120],
  ["M9", 746.160, 153.120],
  ["M9", 746.160, 159.120],
  ["M9", 754.160, 147.120],
  ["M9", 754.160, 153.120],
  ["M9", 754.160, 159.120],
  ["M9", 786.160, 147.120],
  ["M9", 786.160, 153.120],
  ["M9", 786.160, 159.120],
  ["M9", 794.160, 147.120],
  ["M9", 794.160, 153.120],
  ["M9", 794.160, 159.120],
  ["M9", 826.160, 147.120],
  ["M9", 826.160, 153.120],
  ["M9", 826.160, 159.120],
  ["M9", 834.160, 147.120],
  ["M9", 834.160, 153.120],
  ["M9", 834.160, 159.120],
  ["M9", 866.160, 147.120],
  ["M9", 866.160, 153.120],
  ["M9", 866.160, 159.120],
  ["M9", 874.160, 147.120],
  ["M9", 874.160, 153.120],
  ["M9", 874.160, 159.120],
  ["M9", 906.160, 147.120],
  ["M9", 906.160, 153.120],
  ["M9", 906.160, 159.120],
  ["M9", 914.160, 147.120],
  ["M9", 914.160, 153.120],
  ["M9", 914.160, 159.120],
  ["M9", 946.160, 147.120],
  ["M9", 946.160, 153.120],
  ["M9", 946.160, 159.120],
  ["M9", 954.160, 147.120],
  ["M9", 954.160, 153.120],
  ["M9", 954.160, 159.120],
  ["M9", 986.160, 147.120],
  ["M9", 986.160, 153.120],
  ["M9", 986.160, 159.120],
  ["M9", 994.160, 147.120],
  ["M9", 994.160, 153.120],
  ["M9", 994.160, 159.120],
]
