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
reason = "flops become scan flops after the floorplan and the chains are stitched after the first placement; the RTL leaves scan_in unread and ties scan_out low, and the layout gates each scan_out with scan_en, so it stays low in func mode"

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
from = ["u_control.u_reset_ctrl.u_core_link.hold", "u_control.u_reset_ctrl.u_ahb_link.hold"]
reason = "reset links: each domain's reset is held as a level until the other domain has seen it, so that a reset of one cycle reaches the handshakes on both sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reset_ctrl.u_core_link.u_hold_sync.stage2", "u_control.u_reset_ctrl.u_ahb_link.u_hold_sync.stage2"]
gated_by = ["u_control.u_reset_ctrl.u_rst_n_sync.stage2"]
reason = "echo of each reset link back to the domain that holds it; the echo synchronizer is cleared by that domain's own reset, the synchronized core reset or hresetn"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.table_request", "u_control.u_table_writer.table_acknowledge"]
reason = "four-phase table write handshake: request from hclk into the core, acknowledge back"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.addr", "u_control.u_ahb_slave.table_data", "u_control.u_reg_block.u_lane_mask.data_out"]
reason = "table word, data and LANE_MASK, held on hclk while the AHB transfer waits for the acknowledge, read in the core domain behind u_table_writer.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_table_writer.table_response_refused"]
reason = "refusal held with the table acknowledge, read in the hclk domain behind u_ahb_slave.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_reg_block.control_toggle"]
reason = "control write toggle into the core domain, which copies the control registers into the shadows when it changes"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_reg_block.u_ctrl.data_out", "u_control.u_reg_block.u_gain.data_out", "u_control.u_reg_block.u_init_shift_t.data_out", "u_control.u_reg_block.u_init_shift_r.data_out", "u_control.u_reg_block.u_quant.data_out", "u_control.u_reg_block.u_tol_scale.data_out", "u_control.u_reg_block.u_min_energy.data_out"]
reason = "control registers on hclk, loaded into the shadows behind u_shadow_regs.u_toggle_sync; the slave keeps control writes four hclk cycles apart, so a register is stable for the three core cycles of the copy"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_event_snapshot.snapshot_toggle", "u_control.u_reg_block.snapshot_acknowledge"]
reason = "two-phase event snapshot handshake: request toggle from the core into hclk, acknowledge toggle back"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_event_snapshot.u_snapshot.data_out"]
reason = "event snapshot (status events, counts, drops and the measured shift) held from the request toggle until its acknowledge, read in the hclk domain behind u_reg_block.u_snapshot_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_event_snapshot.busy"]
reason = "lane 0's swath state, a level, read as STATUS.BUSY"

# POWER
# Feed points of the micro-bump array, written by the grid script from the
# same numbers as the M9 straps.
[power]
sources.VDD = [
  ["M9", 6.000, 13.200],
  ["M9", 6.000, 19.200],
  ["M9", 6.000, 25.200],
  ["M9", 14.000, 13.200],
  ["M9", 14.000, 19.200],
  ["M9", 14.000, 25.200],
  ["M9", 46.000, 13.200],
  ["M9", 46.000, 19.200],
  ["M9", 46.000, 25.200],
  ["M9", 54.000, 13.200],
  ["M9", 54.000, 19.200],
  ["M9", 54.000, 25.200],
  ["M9", 86.000, 13.200],
  ["M9", 86.000, 19.200],
  ["M9", 86.000, 25.200],
  ["M9", 94.000, 13.200],
  ["M9", 94.000, 19.200],
  ["M9", 94.000, 25.200],
  ["M9", 126.000, 13.200],
  ["M9", 126.000, 19.200],
  ["M9", 126.000, 25.200],
  ["M9", 134.000, 13.200],
  ["M9", 134.000, 19.200],
  ["M9", 134.000, 25.200],
  ["M9", 166.000, 13.200],
  ["M9", 166.000, 19.200],
  ["M9", 166.000, 25.200],
  ["M9", 174.000, 13.200],
  ["M9", 174.000, 19.200],
  ["M9", 174.000, 25.200],
  ["M9", 206.000, 13.200],
  ["M9", 206.000, 19.200],
  ["M9", 206.000, 25.200],
  ["M9", 214.000, 13.200],
  ["M9", 214.000, 19.200],
  ["M9", 214.000, 25.200],
  ["M9", 246.000, 13.200],
  ["M9", 246.000, 19.200],
  ["M9", 246.000, 25.200],
  ["M9", 254.000, 13.200],
  ["M9", 254.000, 19.200],
  ["M9", 254.000, 25.200],
  ["M9", 286.000, 13.200],
  ["M9", 286.000, 19.200],
  ["M9", 286.000, 25.200],
  ["M9", 294.000, 13.200],
  ["M9", 294.000, 19.200],
  ["M9", 294.000, 25.200],
  ["M9", 326.000, 13.200],
  ["M9", 326.000, 19.200],
  ["M9", 326.000, 25.200],
  ["M9", 334.000, 13.200],
  ["M9", 334.000, 19.200],
  ["M9", 334.000, 25.200],
  ["M9", 366.000, 13.200],
  ["M9", 366.000, 19.200],
  ["M9", 366.000, 25.200],
  ["M9", 374.000, 13.200],
  ["M9", 374.000, 19.200],
  ["M9", 374.000, 25.200],
  ["M9", 406.000, 13.200],
  ["M9", 406.000, 19.200],
  ["M9", 406.000, 25.200],
  ["M9", 414.000, 13.200],
  ["M9", 414.000, 19.200],
  ["M9", 414.000, 25.200],
  ["M9", 446.000, 13.200],
  ["M9", 446.000, 19.200],
  ["M9", 446.000, 25.200],
  ["M9", 454.000, 13.200],
  ["M9", 454.000, 19.200],
  ["M9", 454.000, 25.200],
  ["M9", 486.000, 13.200],
  ["M9", 486.000, 19.200],
  ["M9", 486.000, 25.200],
  ["M9", 494.000, 13.200],
  ["M9", 494.000, 19.200],
  ["M9", 494.000, 25.200],
  ["M9", 526.000, 13.200],
  ["M9", 526.000, 19.200],
  ["M9", 526.000, 25.200],
  ["M9", 534.000, 13.200],
  ["M9", 534.000, 19.200],
  ["M9", 534.000, 25.200],
  ["M9", 566.000, 13.200],
  ["M9", 566.000, 19.200],
  ["M9", 566.000, 25.200],
  ["M9", 574.000, 13.200],
  ["M9", 574.000, 19.200],
  ["M9", 574.000, 25.200],
  ["M9", 606.000, 13.200],
  ["M9", 606.000, 19.200],
  ["M9", 606.000, 25.200],
  ["M9", 614.000, 13.200],
  ["M9", 614.000, 19.200],
  ["M9", 614.000, 25.200],
  ["M9", 646.000, 13.200],
  ["M9", 646.000, 19.200],
  ["M9", 646.000, 25.200],
  ["M9", 654.000, 13.200],
  ["M9", 654.000, 19.200],
  ["M9", 654.000, 25.200],
  ["M9", 686.000, 13.200],
  ["M9", 686.000, 19.200],
  ["M9", 686.000, 25.200],
  ["M9", 694.000, 13.200],
  ["M9", 694.000, 19.200],
  ["M9", 694.000, 25.200],
  ["M9", 726.000, 13.200],
  ["M9", 726.000, 19.200],
  ["M9", 726.000, 25.200],
  ["M9", 734.000, 13.200],
  ["M9", 734.000, 19.200],
  ["M9", 734.000, 25.200],
  ["M9", 766.000, 13.200],
  ["M9", 766.000, 19.200],
  ["M9", 766.000, 25.200],
  ["M9", 774.000, 13.200],
  ["M9", 774.000, 19.200],
  ["M9", 774.000, 25.200],
  ["M9", 806.000, 13.200],
  ["M9", 806.000, 19.200],
  ["M9", 806.000, 25.200],
  ["M9", 814.000, 13.200],
  ["M9", 814.000, 19.200],
  ["M9", 814.000, 25.200],
  ["M9", 846.000, 13.200],
  ["M9", 846.000, 19.200],
  ["M9", 846.000, 25.200],
  ["M9", 854.000, 13.200],
  ["M9", 854.000, 19.200],
  ["M9", 854.000, 25.200],
  ["M9", 886.000, 13.200],
  ["M9", 886.000, 19.200],
  ["M9", 886.000, 25.200],
  ["M9", 894.000, 13.200],
  ["M9", 894.000, 19.200],
  ["M9", 894.000, 25.200],
  ["M9", 926.000, 13.200],
  ["M9", 926.000, 19.200],
  ["M9", 926.000, 25.200],
  ["M9", 934.000, 13.200],
  ["M9", 934.000, 19.200],
  ["M9", 934.000, 25.200],
  ["M9", 966.000, 13.200],
  ["M9", 966.000, 19.200],
  ["M9", 966.000, 25.200],
  ["M9", 974.000, 13.200],
  ["M9", 974.000, 19.200],
  ["M9", 974.000, 25.200],
  ["M9", 6.000, 53.200],
  ["M9", 6.000, 59.200],
  ["M9", 6.000, 65.200],
  ["M9", 14.000, 53.200],
  ["M9", 14.000, 59.200],
  ["M9", 14.000, 65.200],
  ["M9", 46.000, 53.200],
  ["M9", 46.000, 59.200],
  ["M9", 46.000, 65.200],
  ["M9", 54.000, 53.200],
  ["M9", 54.000, 59.200],
  ["M9", 54.000, 65.200],
  ["M9", 86.000, 53.200],
  ["M9", 86.000, 59.200],
  ["M9", 86.000, 65.200],
  ["M9", 94.000, 53.200],
  ["M9", 94.000, 59.200],
  ["M9", 94.000, 65.200],
  ["M9", 126.000, 53.200],
  ["M9", 126.000, 59.200],
  ["M9", 126.000, 65.200],
  ["M9", 134.000, 53.200],
  ["M9", 134.000, 59.200],
  ["M9", 134.000, 65.200],
  ["M9", 166.000, 53.200],
  ["M9", 166.000, 59.200],
  ["M9", 166.000, 65.200],
  ["M9", 174.000, 53.200],
  ["M9", 174.000, 59.200],
  ["M9", 174.000, 65.200],
  ["M9", 206.000, 53.200],
  ["M9", 206.000, 59.200],
  ["M9", 206.000, 65.200],
  ["M9", 214.000, 53.200],
  ["M9", 214.000, 59.200],
  ["M9", 214.000, 65.200],
  ["M9", 246.000, 53.200],
  ["M9", 246.000, 59.200],
  ["M9", 246.000, 65.200],
  ["M9", 254.000, 53.200],
  ["M9", 254.000, 59.200],
  ["M9", 254.000, 65.200],
  ["M9", 286.000, 53.200],
  ["M9", 286.000, 59.200],
  ["M9", 286.000, 65.200],
  ["M9", 294.000, 53.200],
  ["M9", 294.000, 59.200],
  ["M9", 294.000, 65.200],
  ["M9", 326.000, 53.200],
  ["M9", 326.000, 59.200],
  ["M9", 326.000, 65.200],
  ["M9", 334.000, 53.200],
  ["M9", 334.000, 59.200],
  ["M9", 334.000, 65.200],
  ["M9", 366.000, 53.200],
  ["M9", 366.000, 59.200],
  ["M9", 366.000, 65.200],
  ["M9", 374.000, 53.200],
  ["M9", 374.000, 59.200],
  ["M9", 374.000, 65.200],
  ["M9", 406.000, 53.200],
  ["M9", 406.000, 59.200],
  ["M9", 406.000, 65.200],
  ["M9", 414.000, 53.200],
  ["M9", 414.000, 59.200],
  ["M9", 414.000, 65.200],
  ["M9", 446.000, 53.200],
  ["M9", 446.000, 59.200],
  ["M9", 446.000, 65.200],
  ["M9", 454.000, 53.200],
  ["M9", 454.000, 59.200],
  ["M9", 454.000, 65.200],
  ["M9", 486.000, 53.200],
  ["M9", 486.000, 59.200],
  ["M9", 486.000, 65.200],
  ["M9", 494.000, 53.200],
  ["M9", 494.000, 59.200],
  ["M9", 494.000, 65.200],
  ["M9", 526.000, 53.200],
  ["M9", 526.000, 59.200],
  ["M9", 526.000, 65.200],
  ["M9", 534.000, 53.200],
  ["M9", 534.000, 59.200],
  ["M9", 534.000, 65.200],
  ["M9", 566.000, 53.200],
  ["M9", 566.000, 59.200],
  ["M9", 566.000, 65.200],
  ["M9", 574.000, 53.200],
  ["M9", 574.000, 59.200],
  ["M9", 574.000, 65.200],
  ["M9", 606.000, 53.200],
  ["M9", 606.000, 59.200],
  ["M9", 606.000, 65.200],
  ["M9", 614.000, 53.200],
  ["M9", 614.000, 59.200],
  ["M9", 614.000, 65.200],
  ["M9", 646.000, 53.200],
  ["M9", 646.000, 59.200],
  ["M9", 646.000, 65.200],
  ["M9", 654.000, 53.200],
  ["M9", 654.000, 59.200],
  ["M9", 654.000, 65.200],
  ["M9", 686.000, 53.200],
  ["M9", 686.000, 59.200],
  ["M9", 686.000, 65.200],
  ["M9", 694.000, 53.200],
  ["M9", 694.000, 59.200],
  ["M9", 694.000, 65.200],
  ["M9", 726.000, 53.200],
  ["M9", 726.000, 59.200],
  ["M9", 726.000, 65.200],
  ["M9", 734.000, 53.200],
  ["M9", 734.000, 59.200],
  ["M9", 734.000, 65.200],
  ["M9", 766.000, 53.200],
  ["M9", 766.000, 59.200],
  ["M9", 766.000, 65.200],
  ["M9", 774.000, 53.200],
  ["M9", 774.000, 59.200],
  ["M9", 774.000, 65.200],
  ["M9", 806.000, 53.200],
  ["M9", 806.000, 59.200],
  ["M9", 806.000, 65.200],
  ["M9", 814.000, 53.200],
  ["M9", 814.000, 59.200],
  ["M9", 814.000, 65.200],
  ["M9", 846.000, 53.200],
  ["M9", 846.000, 59.200],
  ["M9", 846.000, 65.200],
  ["M9", 854.000, 53.200],
  ["M9", 854.000, 59.200],
  ["M9", 854.000, 65.200],
  ["M9", 886.000, 53.200],
  ["M9", 886.000, 59.200],
  ["M9", 886.000, 65.200],
  ["M9", 894.000, 53.200],
  ["M9", 894.000, 59.200],
  ["M9", 894.000, 65.200],
  ["M9", 926.000, 53.200],
  ["M9", 926.000, 59.200],
  ["M9", 926.000, 65.200],
  ["M9", 934.000, 53.200],
  ["M9", 934.000, 59.200],
  ["M9", 934.000, 65.200],
  ["M9", 966.000, 53.200],
  ["M9", 966.000, 59.200],
  ["M9", 966.000, 65.200],
  ["M9", 974.000, 53.200],
  ["M9", 974.000, 59.200],
  ["M9", 974.000, 65.200],
  ["M9", 6.000, 93.200],
  ["M9", 6.000, 99.200],
  ["M9", 6.000, 105.200],
  ["M9", 14.000, 93.200],
  ["M9", 14.000, 99.200],
  ["M9", 14.000, 105.200],
  ["M9", 46.000, 93.200],
  ["M9", 46.000, 99.200],
  ["M9", 46.000, 105.200],
  ["M9", 54.000, 93.200],
  ["M9", 54.000, 99.200],
  ["M9", 54.000, 105.200],
  ["M9", 86.000, 93.200],
  ["M9", 86.000, 99.200],
  ["M9", 86.000, 105.200],
  ["M9", 94.000, 93.200],
  ["M9", 94.000, 99.200],
  ["M9", 94.000, 105.200],
  ["M9", 126.000, 93.200],
  ["M9", 126.000, 99.200],
  ["M9", 126.000, 105.200],
  ["M9", 134.000, 93.200],
  ["M9", 134.000, 99.200],
  ["M9", 134.000, 105.200],
  ["M9", 166.000, 93.200],
  ["M9", 166.000, 99.200],
  ["M9", 166.000, 105.200],
  ["M9", 174.000, 93.200],
  ["M9", 174.000, 99.200],
  ["M9", 174.000, 105.200],
  ["M9", 206.000, 93.200],
  ["M9", 206.000, 99.200],
  ["M9", 206.000, 105.200],
  ["M9", 214.000, 93.200],
  ["M9", 214.000, 99.200],
  ["M9", 214.000, 105.200],
  ["M9", 246.000, 93.200],
  ["M9", 246.000, 99.200],
  ["M9", 246.000, 105.200],
  ["M9", 254.000, 93.200],
  ["M9", 254.000, 99.200],
  ["M9", 254.000, 105.200],
  ["M9", 286.000, 93.200],
  ["M9", 286.000, 99.200],
  ["M9", 286.000, 105.200],
  ["M9", 294.000, 93.200],
  ["M9", 294.000, 99.200],
  ["M9", 294.000, 105.200],
  ["M9", 326.000, 93.200],
  ["M9", 326.000, 99.200],
  ["M9", 326.000, 105.200],
  ["M9", 334.000, 93.200],
  ["M9", 334.000, 99.200],
  ["M9", 334.000, 105.200],
  ["M9", 366.000, 93.200],
  ["M9", 366.000, 99.200],
  ["M9", 366.000, 105.200],
  ["M9", 374.000, 93.200],
  ["M9", 374.000, 99.200],
  ["M9", 374.000, 105.200],
  ["M9", 406.000, 93.200],
  ["M9", 406.000, 99.200],
  ["M9", 406.000, 105.200],
  ["M9", 414.000, 93.200],
  ["M9", 414.000, 99.200],
  ["M9", 414.000, 105.200],
  ["M9", 446.000, 93.200],
  ["M9", 446.000, 99.200],
  ["M9", 446.000, 105.200],
  ["M9", 454.000, 93.200],
  ["M9", 454.000, 99.200],
  ["M9", 454.000, 105.200],
  ["M9", 486.000, 93.200],
  ["M9", 486.000, 99.200],
  ["M9", 486.000, 105.200],
  ["M9", 494.000, 93.200],
  ["M9", 494.000, 99.200],
  ["M9", 494.000, 105.200],
  ["M9", 526.000, 93.200],
  ["M9", 526.000, 99.200],
  ["M9", 526.000, 105.200],
  ["M9", 534.000, 93.200],
  ["M9", 534.000, 99.200],
  ["M9", 534.000, 105.200],
  ["M9", 566.000, 93.200],
  ["M9", 566.000, 99.200],
  ["M9", 566.000, 105.200],
  ["M9", 574.000, 93.200],
  ["M9", 574.000, 99.200],
  ["M9", 574.000, 105.200],
  ["M9", 606.000, 93.200],
  ["M9", 606.000, 99.200],
  ["M9", 606.000, 105.200],
  ["M9", 614.000, 93.200],
  ["M9", 614.000, 99.200],
  ["M9", 614.000, 105.200],
  ["M9", 646.000, 93.200],
  ["M9", 646.000, 99.200],
  ["M9", 646.000, 105.200],
  ["M9", 654.000, 93.200],
  ["M9", 654.000, 99.200],
  ["M9", 654.000, 105.200],
  ["M9", 686.000, 93.200],
  ["M9", 686.000, 99.200],
  ["M9", 686.000, 105.200],
  ["M9", 694.000, 93.200],
  ["M9", 694.000, 99.200],
  ["M9", 694.000, 105.200],
  ["M9", 726.000, 93.200],
  ["M9", 726.000, 99.200],
  ["M9", 726.000, 105.200],
  ["M9", 734.000, 93.200],
  ["M9", 734.000, 99.200],
  ["M9", 734.000, 105.200],
  ["M9", 766.000, 93.200],
  ["M9", 766.000, 99.200],
  ["M9", 766.000, 105.200],
  ["M9", 774.000, 93.200],
  ["M9", 774.000, 99.200],
  ["M9", 774.000, 105.200],
  ["M9", 806.000, 93.200],
  ["M9", 806.000, 99.200],
  ["M9", 806.000, 105.200],
  ["M9", 814.000, 93.200],
  ["M9", 814.000, 99.200],
  ["M9", 814.000, 105.200],
  ["M9", 846.000, 93.200],
  ["M9", 846.000, 99.200],
  ["M9", 846.000, 105.200],
  ["M9", 854.000, 93.200],
  ["M9", 854.000, 99.200],
  ["M9", 854.000, 105.200],
  ["M9", 886.000, 93.200],
  ["M9", 886.000, 99.200],
  ["M9", 886.000, 105.200],
  ["M9", 894.000, 93.200],
  ["M9", 894.000, 99.200],
  ["M9", 894.000, 105.200],
  ["M9", 926.000, 93.200],
  ["M9", 926.000, 99.200],
  ["M9", 926.000, 105.200],
  ["M9", 934.000, 93.200],
  ["M9", 934.000, 99.200],
  ["M9", 934.000, 105.200],
  ["M9", 966.000, 93.200],
  ["M9", 966.000, 99.200],
  ["M9", 966.000, 105.200],
  ["M9", 974.000, 93.200],
  ["M9", 974.000, 99.200],
  ["M9", 974.000, 105.200],
  ["M9", 6.000, 133.200],
  ["M9", 6.000, 139.200],
  ["M9", 6.000, 145.200],
  ["M9", 14.000, 133.200],
  ["M9", 14.000, 139.200],
  ["M9", 14.000, 145.200],
  ["M9", 46.000, 133.200],
  ["M9", 46.000, 139.200],
  ["M9", 46.000, 145.200],
  ["M9", 54.000, 133.200],
  ["M9", 54.000, 139.200],
  ["M9", 54.000, 145.200],
  ["M9", 86.000, 133.200],
  ["M9", 86.000, 139.200],
  ["M9", 86.000, 145.200],
  ["M9", 94.000, 133.200],
  ["M9", 94.000, 139.200],
  ["M9", 94.000, 145.200],
  ["M9", 126.000, 133.200],
  ["M9", 126.000, 139.200],
  ["M9", 126.000, 145.200],
  ["M9", 134.000, 133.200],
  ["M9", 134.000, 139.200],
  ["M9", 134.000, 145.200],
  ["M9", 166.000, 133.200],
  ["M9", 166.000, 139.200],
  ["M9", 166.000, 145.200],
  ["M9", 174.000, 133.200],
  ["M9", 174.000, 139.200],
  ["M9", 174.000, 145.200],
  ["M9", 206.000, 133.200],
  ["M9", 206.000, 139.200],
  ["M9", 206.000, 145.200],
  ["M9", 214.000, 133.200],
  ["M9", 214.000, 139.200],
  ["M9", 214.000, 145.200],
  ["M9", 246.000, 133.200],
  ["M9", 246.000, 139.200],
  ["M9", 246.000, 145.200],
  ["M9", 254.000, 133.200],
  ["M9", 254.000, 139.200],
  ["M9", 254.000, 145.200],
  ["M9", 286.000, 133.200],
  ["M9", 286.000, 139.200],
  ["M9", 286.000, 145.200],
  ["M9", 294.000, 133.200],
  ["M9", 294.000, 139.200],
  ["M9", 294.000, 145.200],
  ["M9", 326.000, 133.200],
  ["M9", 326.000, 139.200],
  ["M9", 326.000, 145.200],
  ["M9", 334.000, 133.200],
  ["M9", 334.000, 139.200],
  ["M9", 334.000, 145.200],
  ["M9", 366.000, 133.200],
  ["M9", 366.000, 139.200],
  ["M9", 366.000, 145.200],
  ["M9", 374.000, 133.200],
  ["M9", 374.000, 139.200],
  ["M9", 374.000, 145.200],
  ["M9", 406.000, 133.200],
  ["M9", 406.000, 139.200],
  ["M9", 406.000, 145.200],
  ["M9", 414.000, 133.200],
  ["M9", 414.000, 139.200],
  ["M9", 414.000, 145.200],
  ["M9", 446.000, 133.200],
  ["M9", 446.000, 139.200],
  ["M9", 446.000, 145.200],
  ["M9", 454.000, 133.200],
  ["M9", 454.000, 139.200],
  ["M9", 454.000, 145.200],
  ["M9", 486.000, 133.200],
  ["M9", 486.000, 139.200],
  ["M9", 486.000, 145.200],
  ["M9", 494.000, 133.200],
  ["M9", 494.000, 139.200],
  ["M9", 494.000, 145.200],
  ["M9", 526.000, 133.200],
  ["M9", 526.000, 139.200],
  ["M9", 526.000, 145.200],
  ["M9", 534.000, 133.200],
  ["M9", 534.000, 139.200],
  ["M9", 534.000, 145.200],
  ["M9", 566.000, 133.200],
  ["M9", 566.000, 139.200],
  ["M9", 566.000, 145.200],
  ["M9", 574.000, 133.200],
  ["M9", 574.000, 139.200],
  ["M9", 574.000, 145.200],
  ["M9", 606.000, 133.200],
  ["M9", 606.000, 139.200],
  ["M9", 606.000, 145.200],
  ["M9", 614.000, 133.200],
  ["M9", 614.000, 139.200],
  ["M9", 614.000, 145.200],
  ["M9", 646.000, 133.200],
  ["M9", 646.000, 139.200],
  ["M9", 646.000, 145.200],
  ["M9", 654.000, 133.200],
  ["M9", 654.000, 139.200],
  ["M9", 654.000, 145.200],
  ["M9", 686.000, 133.200],
  ["M9", 686.000, 139.200],
  ["M9", 686.000, 145.200],
  ["M9", 694.000, 133.200],
  ["M9", 694.000, 139.200],
  ["M9", 694.000, 145.200],
  ["M9", 726.000, 133.200],
  ["M9", 726.000, 139.200],
  ["M9", 726.000, 145.200],
  ["M9", 734.000, 133.200],
  ["M9", 734.000, 139.200],
  ["M9", 734.000, 145.200],
  ["M9", 766.000, 133.200],
  ["M9", 766.000, 139.200],
  ["M9", 766.000, 145.200],
  ["M9", 774.000, 133.200],
  ["M9", 774.000, 139.200],
  ["M9", 774.000, 145.200],
  ["M9", 806.000, 133.200],
  ["M9", 806.000, 139.200],
  ["M9", 806.000, 145.200],
  ["M9", 814.000, 133.200],
  ["M9", 814.000, 139.200],
  ["M9", 814.000, 145.200],
  ["M9", 846.000, 133.200],
  ["M9", 846.000, 139.200],
  ["M9", 846.000, 145.200],
  ["M9", 854.000, 133.200],
  ["M9", 854.000, 139.200],
  ["M9", 854.000, 145.200],
  ["M9", 886.000, 133.200],
  ["M9", 886.000, 139.200],
  ["M9", 886.000, 145.200],
  ["M9", 894.000, 133.200],
  ["M9", 894.000, 139.200],
  ["M9", 894.000, 145.200],
  ["M9", 926.000, 133.200],
  ["M9", 926.000, 139.200],
  ["M9", 926.000, 145.200],
  ["M9", 934.000, 133.200],
  ["M9", 934.000, 139.200],
  ["M9", 934.000, 145.200],
  ["M9", 966.000, 133.200],
  ["M9", 966.000, 139.200],
  ["M9", 966.000, 145.200],
  ["M9", 974.000, 133.200],
  ["M9", 974.000, 139.200],
  ["M9", 974.000, 145.200],
]
sources.VSS = [
  ["M9", 26.000, 33.200],
  ["M9", 26.000, 39.200],
  ["M9", 26.000, 45.200],
  ["M9", 34.000, 33.200],
  ["M9", 34.000, 39.200],
  ["M9", 34.000, 45.200],
  ["M9", 66.000, 33.200],
  ["M9", 66.000, 39.200],
  ["M9", 66.000, 45.200],
  ["M9", 74.000, 33.200],
  ["M9", 74.000, 39.200],
  ["M9", 74.000, 45.200],
  ["M9", 106.000, 33.200],
  ["M9", 106.000, 39.200],
  ["M9", 106.000, 45.200],
  ["M9", 114.000, 33.200],
  ["M9", 114.000, 39.200],
  ["M9", 114.000, 45.200],
  ["M9", 146.000, 33.200],
  ["M9", 146.000, 39.200],
  ["M9", 146.000, 45.200],
  ["M9", 154.000, 33.200],
  ["M9", 154.000, 39.200],
  ["M9", 154.000, 45.200],
  ["M9", 186.000, 33.200],
  ["M9", 186.000, 39.200],
  ["M9", 186.000, 45.200],
  ["M9", 194.000, 33.200],
  ["M9", 194.000, 39.200],
  ["M9", 194.000, 45.200],
  ["M9", 226.000, 33.200],
  ["M9", 226.000, 39.200],
  ["M9", 226.000, 45.200],
  ["M9", 234.000, 33.200],
  ["M9", 234.000, 39.200],
  ["M9", 234.000, 45.200],
  ["M9", 266.000, 33.200],
  ["M9", 266.000, 39.200],
  ["M9", 266.000, 45.200],
  ["M9", 274.000, 33.200],
  ["M9", 274.000, 39.200],
  ["M9", 274.000, 45.200],
  ["M9", 306.000, 33.200],
  ["M9", 306.000, 39.200],
  ["M9", 306.000, 45.200],
  ["M9", 314.000, 33.200],
  ["M9", 314.000, 39.200],
  ["M9", 314.000, 45.200],
  ["M9", 346.000, 33.200],
  ["M9", 346.000, 39.200],
  ["M9", 346.000, 45.200],
  ["M9", 354.000, 33.200],
  ["M9", 354.000, 39.200],
  ["M9", 354.000, 45.200],
  ["M9", 386.000, 33.200],
  ["M9", 386.000, 39.200],
  ["M9", 386.000, 45.200],
  ["M9", 394.000, 33.200],
  ["M9", 394.000, 39.200],
  ["M9", 394.000, 45.200],
  ["M9", 426.000, 33.200],
  ["M9", 426.000, 39.200],
  ["M9", 426.000, 45.200],
  ["M9", 434.000, 33.200],
  ["M9", 434.000, 39.200],
  ["M9", 434.000, 45.200],
  ["M9", 466.000, 33.200],
  ["M9", 466.000, 39.200],
  ["M9", 466.000, 45.200],
  ["M9", 474.000, 33.200],
  ["M9", 474.000, 39.200],
  ["M9", 474.000, 45.200],
  ["M9", 506.000, 33.200],
  ["M9", 506.000, 39.200],
  ["M9", 506.000, 45.200],
  ["M9", 514.000, 33.200],
  ["M9", 514.000, 39.200],
  ["M9", 514.000, 45.200],
  ["M9", 546.000, 33.200],
  ["M9", 546.000, 39.200],
  ["M9", 546.000, 45.200],
  ["M9", 554.000, 33.200],
  ["M9", 554.000, 39.200],
  ["M9", 554.000, 45.200],
  ["M9", 586.000, 33.200],
  ["M9", 586.000, 39.200],
  ["M9", 586.000, 45.200],
  ["M9", 594.000, 33.200],
  ["M9", 594.000, 39.200],
  ["M9", 594.000, 45.200],
  ["M9", 626.000, 33.200],
  ["M9", 626.000, 39.200],
  ["M9", 626.000, 45.200],
  ["M9", 634.000, 33.200],
  ["M9", 634.000, 39.200],
  ["M9", 634.000, 45.200],
  ["M9", 666.000, 33.200],
  ["M9", 666.000, 39.200],
  ["M9", 666.000, 45.200],
  ["M9", 674.000, 33.200],
  ["M9", 674.000, 39.200],
  ["M9", 674.000, 45.200],
  ["M9", 706.000, 33.200],
  ["M9", 706.000, 39.200],
  ["M9", 706.000, 45.200],
  ["M9", 714.000, 33.200],
  ["M9", 714.000, 39.200],
  ["M9", 714.000, 45.200],
  ["M9", 746.000, 33.200],
  ["M9", 746.000, 39.200],
  ["M9", 746.000, 45.200],
  ["M9", 754.000, 33.200],
  ["M9", 754.000, 39.200],
  ["M9", 754.000, 45.200],
  ["M9", 786.000, 33.200],
  ["M9", 786.000, 39.200],
  ["M9", 786.000, 45.200],
  ["M9", 794.000, 33.200],
  ["M9", 794.000, 39.200],
  ["M9", 794.000, 45.200],
  ["M9", 826.000, 33.200],
  ["M9", 826.000, 39.200],
  ["M9", 826.000, 45.200],
  ["M9", 834.000, 33.200],
  ["M9", 834.000, 39.200],
  ["M9", 834.000, 45.200],
  ["M9", 866.000, 33.200],
  ["M9", 866.000, 39.200],
  ["M9", 866.000, 45.200],
  ["M9", 874.000, 33.200],
  ["M9", 874.000, 39.200],
  ["M9", 874.000, 45.200],
  ["M9", 906.000, 33.200],
  ["M9", 906.000, 39.200],
  ["M9", 906.000, 45.200],
  ["M9", 914.000, 33.200],
  ["M9", 914.000, 39.200],
  ["M9", 914.000, 45.200],
  ["M9", 946.000, 33.200],
  ["M9", 946.000, 39.200],
  ["M9", 946.000, 45.200],
  ["M9", 954.000, 33.200],
  ["M9", 954.000, 39.200],
  ["M9", 954.000, 45.200],
  ["M9", 986.000, 33.200],
  ["M9", 986.000, 39.200],
  ["M9", 986.000, 45.200],
  ["M9", 994.000, 33.200],
  ["M9", 994.000, 39.200],
  ["M9", 994.000, 45.200],
  ["M9", 26.000, 73.200],
  ["M9", 26.000, 79.200],
  ["M9", 26.000, 85.200],
  ["M9", 34.000, 73.200],
  ["M9", 34.000, 79.200],
  ["M9", 34.000, 85.200],
  ["M9", 66.000, 73.200],
  ["M9", 66.000, 79.200],
  ["M9", 66.000, 85.200],
  ["M9", 74.000, 73.200],
  ["M9", 74.000, 79.200],
  ["M9", 74.000, 85.200],
  ["M9", 106.000, 73.200],
  ["M9", 106.000, 79.200],
  ["M9", 106.000, 85.200],
  ["M9", 114.000, 73.200],
  ["M9", 114.000, 79.200],
  ["M9", 114.000, 85.200],
  ["M9", 146.000, 73.200],
  ["M9", 146.000, 79.200],
  ["M9", 146.000, 85.200],
  ["M9", 154.000, 73.200],
  ["M9", 154.000, 79.200],
  ["M9", 154.000, 85.200],
  ["M9", 186.000, 73.200],
  ["M9", 186.000, 79.200],
  ["M9", 186.000, 85.200],
  ["M9", 194.000, 73.200],
  ["M9", 194.000, 79.200],
  ["M9", 194.000, 85.200],
  ["M9", 226.000, 73.200],
  ["M9", 226.000, 79.200],
  ["M9", 226.000, 85.200],
  ["M9", 234.000, 73.200],
  ["M9", 234.000, 79.200],
  ["M9", 234.000, 85.200],
  ["M9", 266.000, 73.200],
  ["M9", 266.000, 79.200],
  ["M9", 266.000, 85.200],
  ["M9", 274.000, 73.200],
  ["M9", 274.000, 79.200],
  ["M9", 274.000, 85.200],
  ["M9", 306.000, 73.200],
  ["M9", 306.000, 79.200],
  ["M9", 306.000, 85.200],
  ["M9", 314.000, 73.200],
  ["M9", 314.000, 79.200],
  ["M9", 314.000, 85.200],
  ["M9", 346.000, 73.200],
  ["M9", 346.000, 79.200],
  ["M9", 346.000, 85.200],
  ["M9", 354.000, 73.200],
  ["M9", 354.000, 79.200],
  ["M9", 354.000, 85.200],
  ["M9", 386.000, 73.200],
  ["M9", 386.000, 79.200],
  ["M9", 386.000, 85.200],
  ["M9", 394.000, 73.200],
  ["M9", 394.000, 79.200],
  ["M9", 394.000, 85.200],
  ["M9", 426.000, 73.200],
  ["M9", 426.000, 79.200],
  ["M9", 426.000, 85.200],
  ["M9", 434.000, 73.200],
  ["M9", 434.000, 79.200],
  ["M9", 434.000, 85.200],
  ["M9", 466.000, 73.200],
  ["M9", 466.000, 79.200],
  ["M9", 466.000, 85.200],
  ["M9", 474.000, 73.200],
  ["M9", 474.000, 79.200],
  ["M9", 474.000, 85.200],
  ["M9", 506.000, 73.200],
  ["M9", 506.000, 79.200],
  ["M9", 506.000, 85.200],
  ["M9", 514.000, 73.200],
  ["M9", 514.000, 79.200],
  ["M9", 514.000, 85.200],
  ["M9", 546.000, 73.200],
  ["M9", 546.000, 79.200],
  ["M9", 546.000, 85.200],
  ["M9", 554.000, 73.200],
  ["M9", 554.000, 79.200],
  ["M9", 554.000, 85.200],
  ["M9", 586.000, 73.200],
  ["M9", 586.000, 79.200],
  ["M9", 586.000, 85.200],
  ["M9", 594.000, 73.200],
  ["M9", 594.000, 79.200],
  ["M9", 594.000, 85.200],
  ["M9", 626.000, 73.200],
  ["M9", 626.000, 79.200],
  ["M9", 626.000, 85.200],
  ["M9", 634.000, 73.200],
  ["M9", 634.000, 79.200],
  ["M9", 634.000, 85.200],
  ["M9", 666.000, 73.200],
  ["M9", 666.000, 79.200],
  ["M9", 666.000, 85.200],
  ["M9", 674.000, 73.200],
  ["M9", 674.000, 79.200],
  ["M9", 674.000, 85.200],
  ["M9", 706.000, 73.200],
  ["M9", 706.000, 79.200],
  ["M9", 706.000, 85.200],
  ["M9", 714.000, 73.200],
  ["M9", 714.000, 79.200],
  ["M9", 714.000, 85.200],
  ["M9", 746.000, 73.200],
  ["M9", 746.000, 79.200],
  ["M9", 746.000, 85.200],
  ["M9", 754.000, 73.200],
  ["M9", 754.000, 79.200],
  ["M9", 754.000, 85.200],
  ["M9", 786.000, 73.200],
  ["M9", 786.000, 79.200],
  ["M9", 786.000, 85.200],
  ["M9", 794.000, 73.200],
  ["M9", 794.000, 79.200],
  ["M9", 794.000, 85.200],
  ["M9", 826.000, 73.200],
  ["M9", 826.000, 79.200],
  ["M9", 826.000, 85.200],
  ["M9", 834.000, 73.200],
  ["M9", 834.000, 79.200],
  ["M9", 834.000, 85.200],
  ["M9", 866.000, 73.200],
  ["M9", 866.000, 79.200],
  ["M9", 866.000, 85.200],
  ["M9", 874.000, 73.200],
  ["M9", 874.000, 79.200],
  ["M9", 874.000, 85.200],
  ["M9", 906.000, 73.200],
  ["M9", 906.000, 79.200],
  ["M9", 906.000, 85.200],
  ["M9", 914.000, 73.200],
  ["M9", 914.000, 79.200],
  ["M9", 914.000, 85.200],
  ["M9", 946.000, 73.200],
  ["M9", 946.000, 79.200],
  ["M9", 946.000, 85.200],
  ["M9", 954.000, 73.200],
  ["M9", 954.000, 79.200],
  ["M9", 954.000, 85.200],
  ["M9", 986.000, 73.200],
  ["M9", 986.000, 79.200],
  ["M9", 986.000, 85.200],
  ["M9", 994.000, 73.200],
  ["M9", 994.000, 79.200],
  ["M9", 994.000, 85.200],
  ["M9", 26.000, 113.200],
  ["M9", 26.000, 119.200],
  ["M9", 26.000, 125.200],
  ["M9", 34.000, 113.200],
  ["M9", 34.000, 119.200],
  ["M9", 34.000, 125.200],
  ["M9", 66.000, 113.200],
  ["M9", 66.000, 119.200],
  ["M9", 66.000, 125.200],
  ["M9", 74.000, 113.200],
  ["M9", 74.000, 119.200],
  ["M9", 74.000, 125.200],
  ["M9", 106.000, 113.200],
  ["M9", 106.000, 119.200],
  ["M9", 106.000, 125.200],
  ["M9", 114.000, 113.200],
  ["M9", 114.000, 119.200],
  ["M9", 114.000, 125.200],
  ["M9", 146.000, 113.200],
  ["M9", 146.000, 119.200],
  ["M9", 146.000, 125.200],
  ["M9", 154.000, 113.200],
  ["M9", 154.000, 119.200],
  ["M9", 154.000, 125.200],
  ["M9", 186.000, 113.200],
  ["M9", 186.000, 119.200],
  ["M9", 186.000, 125.200],
  ["M9", 194.000, 113.200],
  ["M9", 194.000, 119.200],
  ["M9", 194.000, 125.200],
  ["M9", 226.000, 113.200],
  ["M9", 226.000, 119.200],
  ["M9", 226.000, 125.200],
  ["M9", 234.000, 113.200],
  ["M9", 234.000, 119.200],
  ["M9", 234.000, 125.200],
  ["M9", 266.000, 113.200],
  ["M9", 266.000, 119.200],
  ["M9", 266.000, 125.200],
  ["M9", 274.000, 113.200],
  ["M9", 274.000, 119.200],
  ["M9", 274.000, 125.200],
  ["M9", 306.000, 113.200],
  ["M9", 306.000, 119.200],
  ["M9", 306.000, 125.200],
  ["M9", 314.000, 113.200],
  ["M9", 314.000, 119.200],
  ["M9", 314.000, 125.200],
  ["M9", 346.000, 113.200],
  ["M9", 346.000, 119.200],
  ["M9", 346.000, 125.200],
  ["M9", 354.000, 113.200],
  ["M9", 354.000, 119.200],
  ["M9", 354.000, 125.200],
  ["M9", 386.000, 113.200],
  ["M9", 386.000, 119.200],
  ["M9", 386.000, 125.200],
  ["M9", 394.000, 113.200],
  ["M9", 394.000, 119.200],
  ["M9", 394.000, 125.200],
  ["M9", 426.000, 113.200],
  ["M9", 426.000, 119.200],
  ["M9", 426.000, 125.200],
  ["M9", 434.000, 113.200],
  ["M9", 434.000, 119.200],
  ["M9", 434.000, 125.200],
  ["M9", 466.000, 113.200],
  ["M9", 466.000, 119.200],
  ["M9", 466.000, 125.200],
  ["M9", 474.000, 113.200],
  ["M9", 474.000, 119.200],
  ["M9", 474.000, 125.200],
  ["M9", 506.000, 113.200],
  ["M9", 506.000, 119.200],
  ["M9", 506.000, 125.200],
  ["M9", 514.000, 113.200],
  ["M9", 514.000, 119.200],
  ["M9", 514.000, 125.200],
  ["M9", 546.000, 113.200],
  ["M9", 546.000, 119.200],
  ["M9", 546.000, 125.200],
  ["M9", 554.000, 113.200],
  ["M9", 554.000, 119.200],
  ["M9", 554.000, 125.200],
  ["M9", 586.000, 113.200],
  ["M9", 586.000, 119.200],
  ["M9", 586.000, 125.200],
  ["M9", 594.000, 113.200],
  ["M9", 594.000, 119.200],
  ["M9", 594.000, 125.200],
  ["M9", 626.000, 113.200],
  ["M9", 626.000, 119.200],
  ["M9", 626.000, 125.200],
  ["M9", 634.000, 113.200],
  ["M9", 634.000, 119.200],
  ["M9", 634.000, 125.200],
  ["M9", 666.000, 113.200],
  ["M9", 666.000, 119.200],
  ["M9", 666.000, 125.200],
  ["M9", 674.000, 113.200],
  ["M9", 674.000, 119.200],
  ["M9", 674.000, 125.200],
  ["M9", 706.000, 113.200],
  ["M9", 706.000, 119.200],
  ["M9", 706.000, 125.200],
  ["M9", 714.000, 113.200],
  ["M9", 714.000, 119.200],
  ["M9", 714.000, 125.200],
  ["M9", 746.000, 113.200],
  ["M9", 746.000, 119.200],
  ["M9", 746.000, 125.200],
  ["M9", 754.000, 113.200],
  ["M9", 754.000, 119.200],
  ["M9", 754.000, 125.200],
  ["M9", 786.000, 113.200],
  ["M9", 786.000, 119.200],
  ["M9", 786.000, 125.200],
  ["M9", 794.000, 113.200],
  ["M9", 794.000, 119.200],
  ["M9", 794.000, 125.200],
  ["M9", 826.000, 113.200],
  ["M9", 826.000, 119.200],
  ["M9", 826.000, 125.200],
  ["M9", 834.000, 113.200],
  ["M9", 834.000, 119.200],
  ["M9", 834.000, 125.200],
  ["M9", 866.000, 113.200],
  ["M9", 866.000, 119.200],
  ["M9", 866.000, 125.200],
  ["M9", 874.000, 113.200],
  ["M9", 874.000, 119.200],
  ["M9", 874.000, 125.200],
  ["M9", 906.000, 113.200],
  ["M9", 906.000, 119.200],
  ["M9", 906.000, 125.200],
  ["M9", 914.000, 113.200],
  ["M9", 914.000, 119.200],
  ["M9", 914.000, 125.200],
  ["M9", 946.000, 113.200],
  ["M9", 946.000, 119.200],
  ["M9", 946.000, 125.200],
  ["M9", 954.000, 113.200],
  ["M9", 954.000, 119.200],
  ["M9", 954.000, 125.200],
  ["M9", 986.000, 113.200],
  ["M9", 986.000, 119.200],
  ["M9", 986.000, 125.200],
  ["M9", 994.000, 113.200],
  ["M9", 994.000, 119.200],
  ["M9", 994.000, 125.200],
  ["M9", 26.000, 153.200],
  ["M9", 26.000, 159.200],
  ["M9", 26.000, 165.200],
  ["M9", 34.000, 153.200],
  ["M9", 34.000, 159.200],
  ["M9", 34.000, 165.200],
  ["M9", 66.000, 153.200],
  ["M9", 66.000, 159.200],
  ["M9", 66.000, 165.200],
  ["M9", 74.000, 153.200],
  ["M9", 74.000, 159.200],
  ["M9", 74.000, 165.200],
  ["M9", 106.000, 153.200],
  ["M9", 106.000, 159.200],
  ["M9", 106.000, 165.200],
  ["M9", 114.000, 153.200],
  ["M9", 114.000, 159.200],
  ["M9", 114.000, 165.200],
  ["M9", 146.000, 153.200],
  ["M9", 146.000, 159.200],
  ["M9", 146.000, 165.200],
  ["M9", 154.000, 153.200],
  ["M9", 154.000, 159.200],
  ["M9", 154.000, 165.200],
  ["M9", 186.000, 153.200],
  ["M9", 186.000, 159.200],
  ["M9", 186.000, 165.200],
  ["M9", 194.000, 153.200],
  ["M9", 194.000, 159.200],
  ["M9", 194.000, 165.200],
  ["M9", 226.000, 153.200],
  ["M9", 226.000, 159.200],
  ["M9", 226.000, 165.200],
  ["M9", 234.000, 153.200],
  ["M9", 234.000, 159.200],
  ["M9", 234.000, 165.200],
  ["M9", 266.000, 153.200],
  ["M9", 266.000, 159.200],
  ["M9", 266.000, 165.200],
  ["M9", 274.000, 153.200],
  ["M9", 274.000, 159.200],
  ["M9", 274.000, 165.200],
  ["M9", 306.000, 153.200],
  ["M9", 306.000, 159.200],
  ["M9", 306.000, 165.200],
  ["M9", 314.000, 153.200],
  ["M9", 314.000, 159.200],
  ["M9", 314.000, 165.200],
  ["M9", 346.000, 153.200],
  ["M9", 346.000, 159.200],
  ["M9", 346.000, 165.200],
  ["M9", 354.000, 153.200],
  ["M9", 354.000, 159.200],
  ["M9", 354.000, 165.200],
  ["M9", 386.000, 153.200],
  ["M9", 386.000, 159.200],
  ["M9", 386.000, 165.200],
  ["M9", 394.000, 153.200],
  ["M9", 394.000, 159.200],
  ["M9", 394.000, 165.200],
  ["M9", 426.000, 153.200],
  ["M9", 426.000, 159.200],
  ["M9", 426.000, 165.200],
  ["M9", 434.000, 153.200],
  ["M9", 434.000, 159.200],
  ["M9", 434.000, 165.200],
  ["M9", 466.000, 153.200],
  ["M9", 466.000, 159.200],
  ["M9", 466.000, 165.200],
  ["M9", 474.000, 153.200],
  ["M9", 474.000, 159.200],
  ["M9", 474.000, 165.200],
  ["M9", 506.000, 153.200],
  ["M9", 506.000, 159.200],
  ["M9", 506.000, 165.200],
  ["M9", 514.000, 153.200],
  ["M9", 514.000, 159.200],
  ["M9", 514.000, 165.200],
  ["M9", 546.000, 153.200],
  ["M9", 546.000, 159.200],
  ["M9", 546.000, 165.200],
  ["M9", 554.000, 153.200],
  ["M9", 554.000, 159.200],
  ["M9", 554.000, 165.200],
  ["M9", 586.000, 153.200],
  ["M9", 586.000, 159.200],
  ["M9", 586.000, 165.200],
  ["M9", 594.000, 153.200],
  ["M9", 594.000, 159.200],
  ["M9", 594.000, 165.200],
  ["M9", 626.000, 153.200],
  ["M9", 626.000, 159.200],
  ["M9", 626.000, 165.200],
  ["M9", 634.000, 153.200],
  ["M9", 634.000, 159.200],
  ["M9", 634.000, 165.200],
  ["M9", 666.000, 153.200],
  ["M9", 666.000, 159.200],
  ["M9", 666.000, 165.200],
  ["M9", 674.000, 153.200],
  ["M9", 674.000, 159.200],
  ["M9", 674.000, 165.200],
  ["M9", 706.000, 153.200],
  ["M9", 706.000, 159.200],
  ["M9", 706.000, 165.200],
  ["M9", 714.000, 153.200],
  ["M9", 714.000, 159.200],
  ["M9", 714.000, 165.200],
  ["M9", 746.000, 153.200],
  ["M9", 746.000, 159.200],
  ["M9", 746.000, 165.200],
  ["M9", 754.000, 153.200],
  ["M9", 754.000, 159.200],
  ["M9", 754.000, 165.200],
  ["M9", 786.000, 153.200],
  ["M9", 786.000, 159.200],
  ["M9", 786.000, 165.200],
  ["M9", 794.000, 153.200],
  ["M9", 794.000, 159.200],
  ["M9", 794.000, 165.200],
  ["M9", 826.000, 153.200],
  ["M9", 826.000, 159.200],
  ["M9", 826.000, 165.200],
  ["M9", 834.000, 153.200],
  ["M9", 834.000, 159.200],
  ["M9", 834.000, 165.200],
  ["M9", 866.000, 153.200],
  ["M9", 866.000, 159.200],
  ["M9", 866.000, 165.200],
  ["M9", 874.000, 153.200],
  ["M9", 874.000, 159.200],
  ["M9", 874.000, 165.200],
  ["M9", 906.000, 153.200],
  ["M9", 906.000, 159.200],
  ["M9", 906.000, 165.200],
  ["M9", 914.000, 153.200],
  ["M9", 914.000, 159.200],
  ["M9", 914.000, 165.200],
  ["M9", 946.000, 153.200],
  ["M9", 946.000, 159.200],
  ["M9", 946.000, 165.200],
  ["M9", 954.000, 153.200],
  ["M9", 954.000, 159.200],
  ["M9", 954.000, 165.200],
  ["M9", 986.000, 153.200],
  ["M9", 986.000, 159.200],
  ["M9", 986.000, 165.200],
  ["M9", 994.000, 153.200],
  ["M9", 994.000, 159.200],
  ["M9", 994.000, 165.200],
]
