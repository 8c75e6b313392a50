include = "signoff/trc_top.limits.toml"
design = "designs/trc_top.json"

[files]
synth = "build/trc_top/synth.v"
def = "build/trc_top/6_final.def"
gds = "build/trc_top/6_final.gds"

# MACROS
[[macro]]
name = "trc_lane"
lef = "build/trc_lane/trc_lane.lef"
gds = "build/trc_lane/6_final.gds"
lib = { slow = "build/trc_lane/trc_lane_ss.lib", typical = "build/trc_lane/trc_lane_tt.lib", fast = "build/trc_lane/trc_lane_ff.lib" }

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

