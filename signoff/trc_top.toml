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
  ["M9", 5.840, 13.200],
  ["M9", 5.840, 19.200],
  ["M9", 5.840, 25.200],
  ["M9", 13.840, 13.200],
  ["M9", 13.840, 19.200],
  ["M9", 13.840, 25.200],
  ["M9", 45.840, 13.200],
  ["M9", 45.840, 19.200],
  ["M9", 45.840, 25.200],
  ["M9", 53.840, 13.200],
  ["M9", 53.840, 19.200],
  ["M9", 53.840, 25.200],
  ["M9", 85.840, 13.200],
  ["M9", 85.840, 19.200],
  ["M9", 85.840, 25.200],
  ["M9", 93.840, 13.200],
  ["M9", 93.840, 19.200],
  ["M9", 93.840, 25.200],
  ["M9", 125.840, 13.200],
  ["M9", 125.840, 19.200],
  ["M9", 125.840, 25.200],
  ["M9", 133.840, 13.200],
  ["M9", 133.840, 19.200],
  ["M9", 133.840, 25.200],
  ["M9", 165.840, 13.200],
  ["M9", 165.840, 19.200],
  ["M9", 165.840, 25.200],
  ["M9", 173.840, 13.200],
  ["M9", 173.840, 19.200],
  ["M9", 173.840, 25.200],
  ["M9", 205.840, 13.200],
  ["M9", 205.840, 19.200],
  ["M9", 205.840, 25.200],
  ["M9", 213.840, 13.200],
  ["M9", 213.840, 19.200],
  ["M9", 213.840, 25.200],
  ["M9", 245.840, 13.200],
  ["M9", 245.840, 19.200],
  ["M9", 245.840, 25.200],
  ["M9", 253.840, 13.200],
  ["M9", 253.840, 19.200],
  ["M9", 253.840, 25.200],
  ["M9", 285.840, 13.200],
  ["M9", 285.840, 19.200],
  ["M9", 285.840, 25.200],
  ["M9", 293.840, 13.200],
  ["M9", 293.840, 19.200],
  ["M9", 293.840, 25.200],
  ["M9", 325.840, 13.200],
  ["M9", 325.840, 19.200],
  ["M9", 325.840, 25.200],
  ["M9", 333.840, 13.200],
  ["M9", 333.840, 19.200],
  ["M9", 333.840, 25.200],
  ["M9", 365.840, 13.200],
  ["M9", 365.840, 19.200],
  ["M9", 365.840, 25.200],
  ["M9", 373.840, 13.200],
  ["M9", 373.840, 19.200],
  ["M9", 373.840, 25.200],
  ["M9", 405.840, 13.200],
  ["M9", 405.840, 19.200],
  ["M9", 405.840, 25.200],
  ["M9", 413.840, 13.200],
  ["M9", 413.840, 19.200],
  ["M9", 413.840, 25.200],
  ["M9", 445.840, 13.200],
  ["M9", 445.840, 19.200],
  ["M9", 445.840, 25.200],
  ["M9", 453.840, 13.200],
  ["M9", 453.840, 19.200],
  ["M9", 453.840, 25.200],
  ["M9", 485.840, 13.200],
  ["M9", 485.840, 19.200],
  ["M9", 485.840, 25.200],
  ["M9", 493.840, 13.200],
  ["M9", 493.840, 19.200],
  ["M9", 493.840, 25.200],
  ["M9", 525.840, 13.200],
  ["M9", 525.840, 19.200],
  ["M9", 525.840, 25.200],
  ["M9", 533.840, 13.200],
  ["M9", 533.840, 19.200],
  ["M9", 533.840, 25.200],
  ["M9", 565.840, 13.200],
  ["M9", 565.840, 19.200],
  ["M9", 565.840, 25.200],
  ["M9", 573.840, 13.200],
  ["M9", 573.840, 19.200],
  ["M9", 573.840, 25.200],
  ["M9", 605.840, 13.200],
  ["M9", 605.840, 19.200],
  ["M9", 605.840, 25.200],
  ["M9", 613.840, 13.200],
  ["M9", 613.840, 19.200],
  ["M9", 613.840, 25.200],
  ["M9", 645.840, 13.200],
  ["M9", 645.840, 19.200],
  ["M9", 645.840, 25.200],
  ["M9", 653.840, 13.200],
  ["M9", 653.840, 19.200],
  ["M9", 653.840, 25.200],
  ["M9", 685.840, 13.200],
  ["M9", 685.840, 19.200],
  ["M9", 685.840, 25.200],
  ["M9", 693.840, 13.200],
  ["M9", 693.840, 19.200],
  ["M9", 693.840, 25.200],
  ["M9", 725.840, 13.200],
  ["M9", 725.840, 19.200],
  ["M9", 725.840, 25.200],
  ["M9", 733.840, 13.200],
  ["M9", 733.840, 19.200],
  ["M9", 733.840, 25.200],
  ["M9", 765.840, 13.200],
  ["M9", 765.840, 19.200],
  ["M9", 765.840, 25.200],
  ["M9", 773.840, 13.200],
  ["M9", 773.840, 19.200],
  ["M9", 773.840, 25.200],
  ["M9", 805.840, 13.200],
  ["M9", 805.840, 19.200],
  ["M9", 805.840, 25.200],
  ["M9", 813.840, 13.200],
  ["M9", 813.840, 19.200],
  ["M9", 813.840, 25.200],
  ["M9", 845.840, 13.200],
  ["M9", 845.840, 19.200],
  ["M9", 845.840, 25.200],
  ["M9", 853.840, 13.200],
  ["M9", 853.840, 19.200],
  ["M9", 853.840, 25.200],
  ["M9", 885.840, 13.200],
  ["M9", 885.840, 19.200],
  ["M9", 885.840, 25.200],
  ["M9", 893.840, 13.200],
  ["M9", 893.840, 19.200],
  ["M9", 893.840, 25.200],
  ["M9", 925.840, 13.200],
  ["M9", 925.840, 19.200],
  ["M9", 925.840, 25.200],
  ["M9", 933.840, 13.200],
  ["M9", 933.840, 19.200],
  ["M9", 933.840, 25.200],
  ["M9", 965.840, 13.200],
  ["M9", 965.840, 19.200],
  ["M9", 965.840, 25.200],
  ["M9", 973.840, 13.200],
  ["M9", 973.840, 19.200],
  ["M9", 973.840, 25.200],
  ["M9", 5.840, 53.200],
  ["M9", 5.840, 59.200],
  ["M9", 5.840, 65.200],
  ["M9", 13.840, 53.200],
  ["M9", 13.840, 59.200],
  ["M9", 13.840, 65.200],
  ["M9", 45.840, 53.200],
  ["M9", 45.840, 59.200],
  ["M9", 45.840, 65.200],
  ["M9", 53.840, 53.200],
  ["M9", 53.840, 59.200],
  ["M9", 53.840, 65.200],
  ["M9", 85.840, 53.200],
  ["M9", 85.840, 59.200],
  ["M9", 85.840, 65.200],
  ["M9", 93.840, 53.200],
  ["M9", 93.840, 59.200],
  ["M9", 93.840, 65.200],
  ["M9", 125.840, 53.200],
  ["M9", 125.840, 59.200],
  ["M9", 125.840, 65.200],
  ["M9", 133.840, 53.200],
  ["M9", 133.840, 59.200],
  ["M9", 133.840, 65.200],
  ["M9", 165.840, 53.200],
  ["M9", 165.840, 59.200],
  ["M9", 165.840, 65.200],
  ["M9", 173.840, 53.200],
  ["M9", 173.840, 59.200],
  ["M9", 173.840, 65.200],
  ["M9", 205.840, 53.200],
  ["M9", 205.840, 59.200],
  ["M9", 205.840, 65.200],
  ["M9", 213.840, 53.200],
  ["M9", 213.840, 59.200],
  ["M9", 213.840, 65.200],
  ["M9", 245.840, 53.200],
  ["M9", 245.840, 59.200],
  ["M9", 245.840, 65.200],
  ["M9", 253.840, 53.200],
  ["M9", 253.840, 59.200],
  ["M9", 253.840, 65.200],
  ["M9", 285.840, 53.200],
  ["M9", 285.840, 59.200],
  ["M9", 285.840, 65.200],
  ["M9", 293.840, 53.200],
  ["M9", 293.840, 59.200],
  ["M9", 293.840, 65.200],
  ["M9", 325.840, 53.200],
  ["M9", 325.840, 59.200],
  ["M9", 325.840, 65.200],
  ["M9", 333.840, 53.200],
  ["M9", 333.840, 59.200],
  ["M9", 333.840, 65.200],
  ["M9", 365.840, 53.200],
  ["M9", 365.840, 59.200],
  ["M9", 365.840, 65.200],
  ["M9", 373.840, 53.200],
  ["M9", 373.840, 59.200],
  ["M9", 373.840, 65.200],
  ["M9", 405.840, 53.200],
  ["M9", 405.840, 59.200],
  ["M9", 405.840, 65.200],
  ["M9", 413.840, 53.200],
  ["M9", 413.840, 59.200],
  ["M9", 413.840, 65.200],
  ["M9", 445.840, 53.200],
  ["M9", 445.840, 59.200],
  ["M9", 445.840, 65.200],
  ["M9", 453.840, 53.200],
  ["M9", 453.840, 59.200],
  ["M9", 453.840, 65.200],
  ["M9", 485.840, 53.200],
  ["M9", 485.840, 59.200],
  ["M9", 485.840, 65.200],
  ["M9", 493.840, 53.200],
  ["M9", 493.840, 59.200],
  ["M9", 493.840, 65.200],
  ["M9", 525.840, 53.200],
  ["M9", 525.840, 59.200],
  ["M9", 525.840, 65.200],
  ["M9", 533.840, 53.200],
  ["M9", 533.840, 59.200],
  ["M9", 533.840, 65.200],
  ["M9", 565.840, 53.200],
  ["M9", 565.840, 59.200],
  ["M9", 565.840, 65.200],
  ["M9", 573.840, 53.200],
  ["M9", 573.840, 59.200],
  ["M9", 573.840, 65.200],
  ["M9", 605.840, 53.200],
  ["M9", 605.840, 59.200],
  ["M9", 605.840, 65.200],
  ["M9", 613.840, 53.200],
  ["M9", 613.840, 59.200],
  ["M9", 613.840, 65.200],
  ["M9", 645.840, 53.200],
  ["M9", 645.840, 59.200],
  ["M9", 645.840, 65.200],
  ["M9", 653.840, 53.200],
  ["M9", 653.840, 59.200],
  ["M9", 653.840, 65.200],
  ["M9", 685.840, 53.200],
  ["M9", 685.840, 59.200],
  ["M9", 685.840, 65.200],
  ["M9", 693.840, 53.200],
  ["M9", 693.840, 59.200],
  ["M9", 693.840, 65.200],
  ["M9", 725.840, 53.200],
  ["M9", 725.840, 59.200],
  ["M9", 725.840, 65.200],
  ["M9", 733.840, 53.200],
  ["M9", 733.840, 59.200],
  ["M9", 733.840, 65.200],
  ["M9", 765.840, 53.200],
  ["M9", 765.840, 59.200],
  ["M9", 765.840, 65.200],
  ["M9", 773.840, 53.200],
  ["M9", 773.840, 59.200],
  ["M9", 773.840, 65.200],
  ["M9", 805.840, 53.200],
  ["M9", 805.840, 59.200],
  ["M9", 805.840, 65.200],
  ["M9", 813.840, 53.200],
  ["M9", 813.840, 59.200],
  ["M9", 813.840, 65.200],
  ["M9", 845.840, 53.200],
  ["M9", 845.840, 59.200],
  ["M9", 845.840, 65.200],
  ["M9", 853.840, 53.200],
  ["M9", 853.840, 59.200],
  ["M9", 853.840, 65.200],
  ["M9", 885.840, 53.200],
  ["M9", 885.840, 59.200],
  ["M9", 885.840, 65.200],
  ["M9", 893.840, 53.200],
  ["M9", 893.840, 59.200],
  ["M9", 893.840, 65.200],
  ["M9", 925.840, 53.200],
  ["M9", 925.840, 59.200],
  ["M9", 925.840, 65.200],
  ["M9", 933.840, 53.200],
  ["M9", 933.840, 59.200],
  ["M9", 933.840, 65.200],
  ["M9", 965.840, 53.200],
  ["M9", 965.840, 59.200],
  ["M9", 965.840, 65.200],
  ["M9", 973.840, 53.200],
  ["M9", 973.840, 59.200],
  ["M9", 973.840, 65.200],
  ["M9", 5.840, 93.200],
  ["M9", 5.840, 99.200],
  ["M9", 5.840, 105.200],
  ["M9", 13.840, 93.200],
  ["M9", 13.840, 99.200],
  ["M9", 13.840, 105.200],
  ["M9", 45.840, 93.200],
  ["M9", 45.840, 99.200],
  ["M9", 45.840, 105.200],
  ["M9", 53.840, 93.200],
  ["M9", 53.840, 99.200],
  ["M9", 53.840, 105.200],
  ["M9", 85.840, 93.200],
  ["M9", 85.840, 99.200],
  ["M9", 85.840, 105.200],
  ["M9", 93.840, 93.200],
  ["M9", 93.840, 99.200],
  ["M9", 93.840, 105.200],
  ["M9", 125.840, 93.200],
  ["M9", 125.840, 99.200],
  ["M9", 125.840, 105.200],
  ["M9", 133.840, 93.200],
  ["M9", 133.840, 99.200],
  ["M9", 133.840, 105.200],
  ["M9", 165.840, 93.200],
  ["M9", 165.840, 99.200],
  ["M9", 165.840, 105.200],
  ["M9", 173.840, 93.200],
  ["M9", 173.840, 99.200],
  ["M9", 173.840, 105.200],
  ["M9", 205.840, 93.200],
  ["M9", 205.840, 99.200],
  ["M9", 205.840, 105.200],
  ["M9", 213.840, 93.200],
  ["M9", 213.840, 99.200],
  ["M9", 213.840, 105.200],
  ["M9", 245.840, 93.200],
  ["M9", 245.840, 99.200],
  ["M9", 245.840, 105.200],
  ["M9", 253.840, 93.200],
  ["M9", 253.840, 99.200],
  ["M9", 253.840, 105.200],
  ["M9", 285.840, 93.200],
  ["M9", 285.840, 99.200],
  ["M9", 285.840, 105.200],
  ["M9", 293.840, 93.200],
  ["M9", 293.840, 99.200],
  ["M9", 293.840, 105.200],
  ["M9", 325.840, 93.200],
  ["M9", 325.840, 99.200],
  ["M9", 325.840, 105.200],
  ["M9", 333.840, 93.200],
  ["M9", 333.840, 99.200],
  ["M9", 333.840, 105.200],
  ["M9", 365.840, 93.200],
  ["M9", 365.840, 99.200],
  ["M9", 365.840, 105.200],
  ["M9", 373.840, 93.200],
  ["M9", 373.840, 99.200],
  ["M9", 373.840, 105.200],
  ["M9", 405.840, 93.200],
  ["M9", 405.840, 99.200],
  ["M9", 405.840, 105.200],
  ["M9", 413.840, 93.200],
  ["M9", 413.840, 99.200],
  ["M9", 413.840, 105.200],
  ["M9", 445.840, 93.200],
  ["M9", 445.840, 99.200],
  ["M9", 445.840, 105.200],
  ["M9", 453.840, 93.200],
  ["M9", 453.840, 99.200],
  ["M9", 453.840, 105.200],
  ["M9", 485.840, 93.200],
  ["M9", 485.840, 99.200],
  ["M9", 485.840, 105.200],
  ["M9", 493.840, 93.200],
  ["M9", 493.840, 99.200],
  ["M9", 493.840, 105.200],
  ["M9", 525.840, 93.200],
  ["M9", 525.840, 99.200],
  ["M9", 525.840, 105.200],
  ["M9", 533.840, 93.200],
  ["M9", 533.840, 99.200],
  ["M9", 533.840, 105.200],
  ["M9", 565.840, 93.200],
  ["M9", 565.840, 99.200],
  ["M9", 565.840, 105.200],
  ["M9", 573.840, 93.200],
  ["M9", 573.840, 99.200],
  ["M9", 573.840, 105.200],
  ["M9", 605.840, 93.200],
  ["M9", 605.840, 99.200],
  ["M9", 605.840, 105.200],
  ["M9", 613.840, 93.200],
  ["M9", 613.840, 99.200],
  ["M9", 613.840, 105.200],
  ["M9", 645.840, 93.200],
  ["M9", 645.840, 99.200],
  ["M9", 645.840, 105.200],
  ["M9", 653.840, 93.200],
  ["M9", 653.840, 99.200],
  ["M9", 653.840, 105.200],
  ["M9", 685.840, 93.200],
  ["M9", 685.840, 99.200],
  ["M9", 685.840, 105.200],
  ["M9", 693.840, 93.200],
  ["M9", 693.840, 99.200],
  ["M9", 693.840, 105.200],
  ["M9", 725.840, 93.200],
  ["M9", 725.840, 99.200],
  ["M9", 725.840, 105.200],
  ["M9", 733.840, 93.200],
  ["M9", 733.840, 99.200],
  ["M9", 733.840, 105.200],
  ["M9", 765.840, 93.200],
  ["M9", 765.840, 99.200],
  ["M9", 765.840, 105.200],
  ["M9", 773.840, 93.200],
  ["M9", 773.840, 99.200],
  ["M9", 773.840, 105.200],
  ["M9", 805.840, 93.200],
  ["M9", 805.840, 99.200],
  ["M9", 805.840, 105.200],
  ["M9", 813.840, 93.200],
  ["M9", 813.840, 99.200],
  ["M9", 813.840, 105.200],
  ["M9", 845.840, 93.200],
  ["M9", 845.840, 99.200],
  ["M9", 845.840, 105.200],
  ["M9", 853.840, 93.200],
  ["M9", 853.840, 99.200],
  ["M9", 853.840, 105.200],
  ["M9", 885.840, 93.200],
  ["M9", 885.840, 99.200],
  ["M9", 885.840, 105.200],
  ["M9", 893.840, 93.200],
  ["M9", 893.840, 99.200],
  ["M9", 893.840, 105.200],
  ["M9", 925.840, 93.200],
  ["M9", 925.840, 99.200],
  ["M9", 925.840, 105.200],
  ["M9", 933.840, 93.200],
  ["M9", 933.840, 99.200],
  ["M9", 933.840, 105.200],
  ["M9", 965.840, 93.200],
  ["M9", 965.840, 99.200],
  ["M9", 965.840, 105.200],
  ["M9", 973.840, 93.200],
  ["M9", 973.840, 99.200],
  ["M9", 973.840, 105.200],
  ["M9", 5.840, 133.200],
  ["M9", 5.840, 139.200],
  ["M9", 5.840, 145.200],
  ["M9", 13.840, 133.200],
  ["M9", 13.840, 139.200],
  ["M9", 13.840, 145.200],
  ["M9", 45.840, 133.200],
  ["M9", 45.840, 139.200],
  ["M9", 45.840, 145.200],
  ["M9", 53.840, 133.200],
  ["M9", 53.840, 139.200],
  ["M9", 53.840, 145.200],
  ["M9", 85.840, 133.200],
  ["M9", 85.840, 139.200],
  ["M9", 85.840, 145.200],
  ["M9", 93.840, 133.200],
  ["M9", 93.840, 139.200],
  ["M9", 93.840, 145.200],
  ["M9", 125.840, 133.200],
  ["M9", 125.840, 139.200],
  ["M9", 125.840, 145.200],
  ["M9", 133.840, 133.200],
  ["M9", 133.840, 139.200],
  ["M9", 133.840, 145.200],
  ["M9", 165.840, 133.200],
  ["M9", 165.840, 139.200],
  ["M9", 165.840, 145.200],
  ["M9", 173.840, 133.200],
  ["M9", 173.840, 139.200],
  ["M9", 173.840, 145.200],
  ["M9", 205.840, 133.200],
  ["M9", 205.840, 139.200],
  ["M9", 205.840, 145.200],
  ["M9", 213.840, 133.200],
  ["M9", 213.840, 139.200],
  ["M9", 213.840, 145.200],
  ["M9", 245.840, 133.200],
  ["M9", 245.840, 139.200],
  ["M9", 245.840, 145.200],
  ["M9", 253.840, 133.200],
  ["M9", 253.840, 139.200],
  ["M9", 253.840, 145.200],
  ["M9", 285.840, 133.200],
  ["M9", 285.840, 139.200],
  ["M9", 285.840, 145.200],
  ["M9", 293.840, 133.200],
  ["M9", 293.840, 139.200],
  ["M9", 293.840, 145.200],
  ["M9", 325.840, 133.200],
  ["M9", 325.840, 139.200],
  ["M9", 325.840, 145.200],
  ["M9", 333.840, 133.200],
  ["M9", 333.840, 139.200],
  ["M9", 333.840, 145.200],
  ["M9", 365.840, 133.200],
  ["M9", 365.840, 139.200],
  ["M9", 365.840, 145.200],
  ["M9", 373.840, 133.200],
  ["M9", 373.840, 139.200],
  ["M9", 373.840, 145.200],
  ["M9", 405.840, 133.200],
  ["M9", 405.840, 139.200],
  ["M9", 405.840, 145.200],
  ["M9", 413.840, 133.200],
  ["M9", 413.840, 139.200],
  ["M9", 413.840, 145.200],
  ["M9", 445.840, 133.200],
  ["M9", 445.840, 139.200],
  ["M9", 445.840, 145.200],
  ["M9", 453.840, 133.200],
  ["M9", 453.840, 139.200],
  ["M9", 453.840, 145.200],
  ["M9", 485.840, 133.200],
  ["M9", 485.840, 139.200],
  ["M9", 485.840, 145.200],
  ["M9", 493.840, 133.200],
  ["M9", 493.840, 139.200],
  ["M9", 493.840, 145.200],
  ["M9", 525.840, 133.200],
  ["M9", 525.840, 139.200],
  ["M9", 525.840, 145.200],
  ["M9", 533.840, 133.200],
  ["M9", 533.840, 139.200],
  ["M9", 533.840, 145.200],
  ["M9", 565.840, 133.200],
  ["M9", 565.840, 139.200],
  ["M9", 565.840, 145.200],
  ["M9", 573.840, 133.200],
  ["M9", 573.840, 139.200],
  ["M9", 573.840, 145.200],
  ["M9", 605.840, 133.200],
  ["M9", 605.840, 139.200],
  ["M9", 605.840, 145.200],
  ["M9", 613.840, 133.200],
  ["M9", 613.840, 139.200],
  ["M9", 613.840, 145.200],
  ["M9", 645.840, 133.200],
  ["M9", 645.840, 139.200],
  ["M9", 645.840, 145.200],
  ["M9", 653.840, 133.200],
  ["M9", 653.840, 139.200],
  ["M9", 653.840, 145.200],
  ["M9", 685.840, 133.200],
  ["M9", 685.840, 139.200],
  ["M9", 685.840, 145.200],
  ["M9", 693.840, 133.200],
  ["M9", 693.840, 139.200],
  ["M9", 693.840, 145.200],
  ["M9", 725.840, 133.200],
  ["M9", 725.840, 139.200],
  ["M9", 725.840, 145.200],
  ["M9", 733.840, 133.200],
  ["M9", 733.840, 139.200],
  ["M9", 733.840, 145.200],
  ["M9", 765.840, 133.200],
  ["M9", 765.840, 139.200],
  ["M9", 765.840, 145.200],
  ["M9", 773.840, 133.200],
  ["M9", 773.840, 139.200],
  ["M9", 773.840, 145.200],
  ["M9", 805.840, 133.200],
  ["M9", 805.840, 139.200],
  ["M9", 805.840, 145.200],
  ["M9", 813.840, 133.200],
  ["M9", 813.840, 139.200],
  ["M9", 813.840, 145.200],
  ["M9", 845.840, 133.200],
  ["M9", 845.840, 139.200],
  ["M9", 845.840, 145.200],
  ["M9", 853.840, 133.200],
  ["M9", 853.840, 139.200],
  ["M9", 853.840, 145.200],
  ["M9", 885.840, 133.200],
  ["M9", 885.840, 139.200],
  ["M9", 885.840, 145.200],
  ["M9", 893.840, 133.200],
  ["M9", 893.840, 139.200],
  ["M9", 893.840, 145.200],
  ["M9", 925.840, 133.200],
  ["M9", 925.840, 139.200],
  ["M9", 925.840, 145.200],
  ["M9", 933.840, 133.200],
  ["M9", 933.840, 139.200],
  ["M9", 933.840, 145.200],
  ["M9", 965.840, 133.200],
  ["M9", 965.840, 139.200],
  ["M9", 965.840, 145.200],
  ["M9", 973.840, 133.200],
  ["M9", 973.840, 139.200],
  ["M9", 973.840, 145.200],
]
sources.VSS = [
  ["M9", 25.840, 33.200],
  ["M9", 25.840, 39.200],
  ["M9", 25.840, 45.200],
  ["M9", 33.840, 33.200],
  ["M9", 33.840, 39.200],
  ["M9", 33.840, 45.200],
  ["M9", 65.840, 33.200],
  ["M9", 65.840, 39.200],
  ["M9", 65.840, 45.200],
  ["M9", 73.840, 33.200],
  ["M9", 73.840, 39.200],
  ["M9", 73.840, 45.200],
  ["M9", 105.840, 33.200],
  ["M9", 105.840, 39.200],
  ["M9", 105.840, 45.200],
  ["M9", 113.840, 33.200],
  ["M9", 113.840, 39.200],
  ["M9", 113.840, 45.200],
  ["M9", 145.840, 33.200],
  ["M9", 145.840, 39.200],
  ["M9", 145.840, 45.200],
  ["M9", 153.840, 33.200],
  ["M9", 153.840, 39.200],
  ["M9", 153.840, 45.200],
  ["M9", 185.840, 33.200],
  ["M9", 185.840, 39.200],
  ["M9", 185.840, 45.200],
  ["M9", 193.840, 33.200],
  ["M9", 193.840, 39.200],
  ["M9", 193.840, 45.200],
  ["M9", 225.840, 33.200],
  ["M9", 225.840, 39.200],
  ["M9", 225.840, 45.200],
  ["M9", 233.840, 33.200],
  ["M9", 233.840, 39.200],
  ["M9", 233.840, 45.200],
  ["M9", 265.840, 33.200],
  ["M9", 265.840, 39.200],
  ["M9", 265.840, 45.200],
  ["M9", 273.840, 33.200],
  ["M9", 273.840, 39.200],
  ["M9", 273.840, 45.200],
  ["M9", 305.840, 33.200],
  ["M9", 305.840, 39.200],
  ["M9", 305.840, 45.200],
  ["M9", 313.840, 33.200],
  ["M9", 313.840, 39.200],
  ["M9", 313.840, 45.200],
  ["M9", 345.840, 33.200],
  ["M9", 345.840, 39.200],
  ["M9", 345.840, 45.200],
  ["M9", 353.840, 33.200],
  ["M9", 353.840, 39.200],
  ["M9", 353.840, 45.200],
  ["M9", 385.840, 33.200],
  ["M9", 385.840, 39.200],
  ["M9", 385.840, 45.200],
  ["M9", 393.840, 33.200],
  ["M9", 393.840, 39.200],
  ["M9", 393.840, 45.200],
  ["M9", 425.840, 33.200],
  ["M9", 425.840, 39.200],
  ["M9", 425.840, 45.200],
  ["M9", 433.840, 33.200],
  ["M9", 433.840, 39.200],
  ["M9", 433.840, 45.200],
  ["M9", 465.840, 33.200],
  ["M9", 465.840, 39.200],
  ["M9", 465.840, 45.200],
  ["M9", 473.840, 33.200],
  ["M9", 473.840, 39.200],
  ["M9", 473.840, 45.200],
  ["M9", 505.840, 33.200],
  ["M9", 505.840, 39.200],
  ["M9", 505.840, 45.200],
  ["M9", 513.840, 33.200],
  ["M9", 513.840, 39.200],
  ["M9", 513.840, 45.200],
  ["M9", 545.840, 33.200],
  ["M9", 545.840, 39.200],
  ["M9", 545.840, 45.200],
  ["M9", 553.840, 33.200],
  ["M9", 553.840, 39.200],
  ["M9", 553.840, 45.200],
  ["M9", 585.840, 33.200],
  ["M9", 585.840, 39.200],
  ["M9", 585.840, 45.200],
  ["M9", 593.840, 33.200],
  ["M9", 593.840, 39.200],
  ["M9", 593.840, 45.200],
  ["M9", 625.840, 33.200],
  ["M9", 625.840, 39.200],
  ["M9", 625.840, 45.200],
  ["M9", 633.840, 33.200],
  ["M9", 633.840, 39.200],
  ["M9", 633.840, 45.200],
  ["M9", 665.840, 33.200],
  ["M9", 665.840, 39.200],
  ["M9", 665.840, 45.200],
  ["M9", 673.840, 33.200],
  ["M9", 673.840, 39.200],
  ["M9", 673.840, 45.200],
  ["M9", 705.840, 33.200],
  ["M9", 705.840, 39.200],
  ["M9", 705.840, 45.200],
  ["M9", 713.840, 33.200],
  ["M9", 713.840, 39.200],
  ["M9", 713.840, 45.200],
  ["M9", 745.840, 33.200],
  ["M9", 745.840, 39.200],
  ["M9", 745.840, 45.200],
  ["M9", 753.840, 33.200],
  ["M9", 753.840, 39.200],
  ["M9", 753.840, 45.200],
  ["M9", 785.840, 33.200],
  ["M9", 785.840, 39.200],
  ["M9", 785.840, 45.200],
  ["M9", 793.840, 33.200],
  ["M9", 793.840, 39.200],
  ["M9", 793.840, 45.200],
  ["M9", 825.840, 33.200],
  ["M9", 825.840, 39.200],
  ["M9", 825.840, 45.200],
  ["M9", 833.840, 33.200],
  ["M9", 833.840, 39.200],
  ["M9", 833.840, 45.200],
  ["M9", 865.840, 33.200],
  ["M9", 865.840, 39.200],
  ["M9", 865.840, 45.200],
  ["M9", 873.840, 33.200],
  ["M9", 873.840, 39.200],
  ["M9", 873.840, 45.200],
  ["M9", 905.840, 33.200],
  ["M9", 905.840, 39.200],
  ["M9", 905.840, 45.200],
  ["M9", 913.840, 33.200],
  ["M9", 913.840, 39.200],
  ["M9", 913.840, 45.200],
  ["M9", 945.840, 33.200],
  ["M9", 945.840, 39.200],
  ["M9", 945.840, 45.200],
  ["M9", 953.840, 33.200],
  ["M9", 953.840, 39.200],
  ["M9", 953.840, 45.200],
  ["M9", 985.840, 33.200],
  ["M9", 985.840, 39.200],
  ["M9", 985.840, 45.200],
  ["M9", 993.840, 33.200],
  ["M9", 993.840, 39.200],
  ["M9", 993.840, 45.200],
  ["M9", 25.840, 73.200],
  ["M9", 25.840, 79.200],
  ["M9", 25.840, 85.200],
  ["M9", 33.840, 73.200],
  ["M9", 33.840, 79.200],
  ["M9", 33.840, 85.200],
  ["M9", 65.840, 73.200],
  ["M9", 65.840, 79.200],
  ["M9", 65.840, 85.200],
  ["M9", 73.840, 73.200],
  ["M9", 73.840, 79.200],
  ["M9", 73.840, 85.200],
  ["M9", 105.840, 73.200],
  ["M9", 105.840, 79.200],
  ["M9", 105.840, 85.200],
  ["M9", 113.840, 73.200],
  ["M9", 113.840, 79.200],
  ["M9", 113.840, 85.200],
  ["M9", 145.840, 73.200],
  ["M9", 145.840, 79.200],
  ["M9", 145.840, 85.200],
  ["M9", 153.840, 73.200],
  ["M9", 153.840, 79.200],
  ["M9", 153.840, 85.200],
  ["M9", 185.840, 73.200],
  ["M9", 185.840, 79.200],
  ["M9", 185.840, 85.200],
  ["M9", 193.840, 73.200],
  ["M9", 193.840, 79.200],
  ["M9", 193.840, 85.200],
  ["M9", 225.840, 73.200],
  ["M9", 225.840, 79.200],
  ["M9", 225.840, 85.200],
  ["M9", 233.840, 73.200],
  ["M9", 233.840, 79.200],
  ["M9", 233.840, 85.200],
  ["M9", 265.840, 73.200],
  ["M9", 265.840, 79.200],
  ["M9", 265.840, 85.200],
  ["M9", 273.840, 73.200],
  ["M9", 273.840, 79.200],
  ["M9", 273.840, 85.200],
  ["M9", 305.840, 73.200],
  ["M9", 305.840, 79.200],
  ["M9", 305.840, 85.200],
  ["M9", 313.840, 73.200],
  ["M9", 313.840, 79.200],
  ["M9", 313.840, 85.200],
  ["M9", 345.840, 73.200],
  ["M9", 345.840, 79.200],
  ["M9", 345.840, 85.200],
  ["M9", 353.840, 73.200],
  ["M9", 353.840, 79.200],
  ["M9", 353.840, 85.200],
  ["M9", 385.840, 73.200],
  ["M9", 385.840, 79.200],
  ["M9", 385.840, 85.200],
  ["M9", 393.840, 73.200],
  ["M9", 393.840, 79.200],
  ["M9", 393.840, 85.200],
  ["M9", 425.840, 73.200],
  ["M9", 425.840, 79.200],
  ["M9", 425.840, 85.200],
  ["M9", 433.840, 73.200],
  ["M9", 433.840, 79.200],
  ["M9", 433.840, 85.200],
  ["M9", 465.840, 73.200],
  ["M9", 465.840, 79.200],
  ["M9", 465.840, 85.200],
  ["M9", 473.840, 73.200],
  ["M9", 473.840, 79.200],
  ["M9", 473.840, 85.200],
  ["M9", 505.840, 73.200],
  ["M9", 505.840, 79.200],
  ["M9", 505.840, 85.200],
  ["M9", 513.840, 73.200],
  ["M9", 513.840, 79.200],
  ["M9", 513.840, 85.200],
  ["M9", 545.840, 73.200],
  ["M9", 545.840, 79.200],
  ["M9", 545.840, 85.200],
  ["M9", 553.840, 73.200],
  ["M9", 553.840, 79.200],
  ["M9", 553.840, 85.200],
  ["M9", 585.840, 73.200],
  ["M9", 585.840, 79.200],
  ["M9", 585.840, 85.200],
  ["M9", 593.840, 73.200],
  ["M9", 593.840, 79.200],
  ["M9", 593.840, 85.200],
  ["M9", 625.840, 73.200],
  ["M9", 625.840, 79.200],
  ["M9", 625.840, 85.200],
  ["M9", 633.840, 73.200],
  ["M9", 633.840, 79.200],
  ["M9", 633.840, 85.200],
  ["M9", 665.840, 73.200],
  ["M9", 665.840, 79.200],
  ["M9", 665.840, 85.200],
  ["M9", 673.840, 73.200],
  ["M9", 673.840, 79.200],
  ["M9", 673.840, 85.200],
  ["M9", 705.840, 73.200],
  ["M9", 705.840, 79.200],
  ["M9", 705.840, 85.200],
  ["M9", 713.840, 73.200],
  ["M9", 713.840, 79.200],
  ["M9", 713.840, 85.200],
  ["M9", 745.840, 73.200],
  ["M9", 745.840, 79.200],
  ["M9", 745.840, 85.200],
  ["M9", 753.840, 73.200],
  ["M9", 753.840, 79.200],
  ["M9", 753.840, 85.200],
  ["M9", 785.840, 73.200],
  ["M9", 785.840, 79.200],
  ["M9", 785.840, 85.200],
  ["M9", 793.840, 73.200],
  ["M9", 793.840, 79.200],
  ["M9", 793.840, 85.200],
  ["M9", 825.840, 73.200],
  ["M9", 825.840, 79.200],
  ["M9", 825.840, 85.200],
  ["M9", 833.840, 73.200],
  ["M9", 833.840, 79.200],
  ["M9", 833.840, 85.200],
  ["M9", 865.840, 73.200],
  ["M9", 865.840, 79.200],
  ["M9", 865.840, 85.200],
  ["M9", 873.840, 73.200],
  ["M9", 873.840, 79.200],
  ["M9", 873.840, 85.200],
  ["M9", 905.840, 73.200],
  ["M9", 905.840, 79.200],
  ["M9", 905.840, 85.200],
  ["M9", 913.840, 73.200],
  ["M9", 913.840, 79.200],
  ["M9", 913.840, 85.200],
  ["M9", 945.840, 73.200],
  ["M9", 945.840, 79.200],
  ["M9", 945.840, 85.200],
  ["M9", 953.840, 73.200],
  ["M9", 953.840, 79.200],
  ["M9", 953.840, 85.200],
  ["M9", 985.840, 73.200],
  ["M9", 985.840, 79.200],
  ["M9", 985.840, 85.200],
  ["M9", 993.840, 73.200],
  ["M9", 993.840, 79.200],
  ["M9", 993.840, 85.200],
  ["M9", 25.840, 113.200],
  ["M9", 25.840, 119.200],
  ["M9", 25.840, 125.200],
  ["M9", 33.840, 113.200],
  ["M9", 33.840, 119.200],
  ["M9", 33.840, 125.200],
  ["M9", 65.840, 113.200],
  ["M9", 65.840, 119.200],
  ["M9", 65.840, 125.200],
  ["M9", 73.840, 113.200],
  ["M9", 73.840, 119.200],
  ["M9", 73.840, 125.200],
  ["M9", 105.840, 113.200],
  ["M9", 105.840, 119.200],
  ["M9", 105.840, 125.200],
  ["M9", 113.840, 113.200],
  ["M9", 113.840, 119.200],
  ["M9", 113.840, 125.200],
  ["M9", 145.840, 113.200],
  ["M9", 145.840, 119.200],
  ["M9", 145.840, 125.200],
  ["M9", 153.840, 113.200],
  ["M9", 153.840, 119.200],
  ["M9", 153.840, 125.200],
  ["M9", 185.840, 113.200],
  ["M9", 185.840, 119.200],
  ["M9", 185.840, 125.200],
  ["M9", 193.840, 113.200],
  ["M9", 193.840, 119.200],
  ["M9", 193.840, 125.200],
  ["M9", 225.840, 113.200],
  ["M9", 225.840, 119.200],
  ["M9", 225.840, 125.200],
  ["M9", 233.840, 113.200],
  ["M9", 233.840, 119.200],
  ["M9", 233.840, 125.200],
  ["M9", 265.840, 113.200],
  ["M9", 265.840, 119.200],
  ["M9", 265.840, 125.200],
  ["M9", 273.840, 113.200],
  ["M9", 273.840, 119.200],
  ["M9", 273.840, 125.200],
  ["M9", 305.840, 113.200],
  ["M9", 305.840, 119.200],
  ["M9", 305.840, 125.200],
  ["M9", 313.840, 113.200],
  ["M9", 313.840, 119.200],
  ["M9", 313.840, 125.200],
  ["M9", 345.840, 113.200],
  ["M9", 345.840, 119.200],
  ["M9", 345.840, 125.200],
  ["M9", 353.840, 113.200],
  ["M9", 353.840, 119.200],
  ["M9", 353.840, 125.200],
  ["M9", 385.840, 113.200],
  ["M9", 385.840, 119.200],
  ["M9", 385.840, 125.200],
  ["M9", 393.840, 113.200],
  ["M9", 393.840, 119.200],
  ["M9", 393.840, 125.200],
  ["M9", 425.840, 113.200],
  ["M9", 425.840, 119.200],
  ["M9", 425.840, 125.200],
  ["M9", 433.840, 113.200],
  ["M9", 433.840, 119.200],
  ["M9", 433.840, 125.200],
  ["M9", 465.840, 113.200],
  ["M9", 465.840, 119.200],
  ["M9", 465.840, 125.200],
  ["M9", 473.840, 113.200],
  ["M9", 473.840, 119.200],
  ["M9", 473.840, 125.200],
  ["M9", 505.840, 113.200],
  ["M9", 505.840, 119.200],
  ["M9", 505.840, 125.200],
  ["M9", 513.840, 113.200],
  ["M9", 513.840, 119.200],
  ["M9", 513.840, 125.200],
  ["M9", 545.840, 113.200],
  ["M9", 545.840, 119.200],
  ["M9", 545.840, 125.200],
  ["M9", 553.840, 113.200],
  ["M9", 553.840, 119.200],
  ["M9", 553.840, 125.200],
  ["M9", 585.840, 113.200],
  ["M9", 585.840, 119.200],
  ["M9", 585.840, 125.200],
  ["M9", 593.840, 113.200],
  ["M9", 593.840, 119.200],
  ["M9", 593.840, 125.200],
  ["M9", 625.840, 113.200],
  ["M9", 625.840, 119.200],
  ["M9", 625.840, 125.200],
  ["M9", 633.840, 113.200],
  ["M9", 633.840, 119.200],
  ["M9", 633.840, 125.200],
  ["M9", 665.840, 113.200],
  ["M9", 665.840, 119.200],
  ["M9", 665.840, 125.200],
  ["M9", 673.840, 113.200],
  ["M9", 673.840, 119.200],
  ["M9", 673.840, 125.200],
  ["M9", 705.840, 113.200],
  ["M9", 705.840, 119.200],
  ["M9", 705.840, 125.200],
  ["M9", 713.840, 113.200],
  ["M9", 713.840, 119.200],
  ["M9", 713.840, 125.200],
  ["M9", 745.840, 113.200],
  ["M9", 745.840, 119.200],
  ["M9", 745.840, 125.200],
  ["M9", 753.840, 113.200],
  ["M9", 753.840, 119.200],
  ["M9", 753.840, 125.200],
  ["M9", 785.840, 113.200],
  ["M9", 785.840, 119.200],
  ["M9", 785.840, 125.200],
  ["M9", 793.840, 113.200],
  ["M9", 793.840, 119.200],
  ["M9", 793.840, 125.200],
  ["M9", 825.840, 113.200],
  ["M9", 825.840, 119.200],
  ["M9", 825.840, 125.200],
  ["M9", 833.840, 113.200],
  ["M9", 833.840, 119.200],
  ["M9", 833.840, 125.200],
  ["M9", 865.840, 113.200],
  ["M9", 865.840, 119.200],
  ["M9", 865.840, 125.200],
  ["M9", 873.840, 113.200],
  ["M9", 873.840, 119.200],
  ["M9", 873.840, 125.200],
  ["M9", 905.840, 113.200],
  ["M9", 905.840, 119.200],
  ["M9", 905.840, 125.200],
  ["M9", 913.840, 113.200],
  ["M9", 913.840, 119.200],
  ["M9", 913.840, 125.200],
  ["M9", 945.840, 113.200],
  ["M9", 945.840, 119.200],
  ["M9", 945.840, 125.200],
  ["M9", 953.840, 113.200],
  ["M9", 953.840, 119.200],
  ["M9", 953.840, 125.200],
  ["M9", 985.840, 113.200],
  ["M9", 985.840, 119.200],
  ["M9", 985.840, 125.200],
  ["M9", 993.840, 113.200],
  ["M9", 993.840, 119.200],
  ["M9", 993.840, 125.200],
  ["M9", 25.840, 153.200],
  ["M9", 25.840, 159.200],
  ["M9", 25.840, 165.200],
  ["M9", 33.840, 153.200],
  ["M9", 33.840, 159.200],
  ["M9", 33.840, 165.200],
  ["M9", 65.840, 153.200],
  ["M9", 65.840, 159.200],
  ["M9", 65.840, 165.200],
  ["M9", 73.840, 153.200],
  ["M9", 73.840, 159.200],
  ["M9", 73.840, 165.200],
  ["M9", 105.840, 153.200],
  ["M9", 105.840, 159.200],
  ["M9", 105.840, 165.200],
  ["M9", 113.840, 153.200],
  ["M9", 113.840, 159.200],
  ["M9", 113.840, 165.200],
  ["M9", 145.840, 153.200],
  ["M9", 145.840, 159.200],
  ["M9", 145.840, 165.200],
  ["M9", 153.840, 153.200],
  ["M9", 153.840, 159.200],
  ["M9", 153.840, 165.200],
  ["M9", 185.840, 153.200],
  ["M9", 185.840, 159.200],
  ["M9", 185.840, 165.200],
  ["M9", 193.840, 153.200],
  ["M9", 193.840, 159.200],
  ["M9", 193.840, 165.200],
  ["M9", 225.840, 153.200],
  ["M9", 225.840, 159.200],
  ["M9", 225.840, 165.200],
  ["M9", 233.840, 153.200],
  ["M9", 233.840, 159.200],
  ["M9", 233.840, 165.200],
  ["M9", 265.840, 153.200],
  ["M9", 265.840, 159.200],
  ["M9", 265.840, 165.200],
  ["M9", 273.840, 153.200],
  ["M9", 273.840, 159.200],
  ["M9", 273.840, 165.200],
  ["M9", 305.840, 153.200],
  ["M9", 305.840, 159.200],
  ["M9", 305.840, 165.200],
  ["M9", 313.840, 153.200],
  ["M9", 313.840, 159.200],
  ["M9", 313.840, 165.200],
  ["M9", 345.840, 153.200],
  ["M9", 345.840, 159.200],
  ["M9", 345.840, 165.200],
  ["M9", 353.840, 153.200],
  ["M9", 353.840, 159.200],
  ["M9", 353.840, 165.200],
  ["M9", 385.840, 153.200],
  ["M9", 385.840, 159.200],
  ["M9", 385.840, 165.200],
  ["M9", 393.840, 153.200],
  ["M9", 393.840, 159.200],
  ["M9", 393.840, 165.200],
  ["M9", 425.840, 153.200],
  ["M9", 425.840, 159.200],
  ["M9", 425.840, 165.200],
  ["M9", 433.840, 153.200],
  ["M9", 433.840, 159.200],
  ["M9", 433.840, 165.200],
  ["M9", 465.840, 153.200],
  ["M9", 465.840, 159.200],
  ["M9", 465.840, 165.200],
  ["M9", 473.840, 153.200],
  ["M9", 473.840, 159.200],
  ["M9", 473.840, 165.200],
  ["M9", 505.840, 153.200],
  ["M9", 505.840, 159.200],
  ["M9", 505.840, 165.200],
  ["M9", 513.840, 153.200],
  ["M9", 513.840, 159.200],
  ["M9", 513.840, 165.200],
  ["M9", 545.840, 153.200],
  ["M9", 545.840, 159.200],
  ["M9", 545.840, 165.200],
  ["M9", 553.840, 153.200],
  ["M9", 553.840, 159.200],
  ["M9", 553.840, 165.200],
  ["M9", 585.840, 153.200],
  ["M9", 585.840, 159.200],
  ["M9", 585.840, 165.200],
  ["M9", 593.840, 153.200],
  ["M9", 593.840, 159.200],
  ["M9", 593.840, 165.200],
  ["M9", 625.840, 153.200],
  ["M9", 625.840, 159.200],
  ["M9", 625.840, 165.200],
  ["M9", 633.840, 153.200],
  ["M9", 633.840, 159.200],
  ["M9", 633.840, 165.200],
  ["M9", 665.840, 153.200],
  ["M9", 665.840, 159.200],
  ["M9", 665.840, 165.200],
  ["M9", 673.840, 153.200],
  ["M9", 673.840, 159.200],
  ["M9", 673.840, 165.200],
  ["M9", 705.840, 153.200],
  ["M9", 705.840, 159.200],
  ["M9", 705.840, 165.200],
  ["M9", 713.840, 153.200],
  ["M9", 713.840, 159.200],
  ["M9", 713.840, 165.200],
  ["M9", 745.840, 153.200],
  ["M9", 745.840, 159.200],
  ["M9", 745.840, 165.200],
  ["M9", 753.840, 153.200],
  ["M9", 753.840, 159.200],
  ["M9", 753.840, 165.200],
  ["M9", 785.840, 153.200],
  ["M9", 785.840, 159.200],
  ["M9", 785.840, 165.200],
  ["M9", 793.840, 153.200],
  ["M9", 793.840, 159.200],
  ["M9", 793.840, 165.200],
  ["M9", 825.840, 153.200],
  ["M9", 825.840, 159.200],
  ["M9", 825.840, 165.200],
  ["M9", 833.840, 153.200],
  ["M9", 833.840, 159.200],
  ["M9", 833.840, 165.200],
  ["M9", 865.840, 153.200],
  ["M9", 865.840, 159.200],
  ["M9", 865.840, 165.200],
  ["M9", 873.840, 153.200],
  ["M9", 873.840, 159.200],
  ["M9", 873.840, 165.200],
  ["M9", 905.840, 153.200],
  ["M9", 905.840, 159.200],
  ["M9", 905.840, 165.200],
  ["M9", 913.840, 153.200],
  ["M9", 913.840, 159.200],
  ["M9", 913.840, 165.200],
  ["M9", 945.840, 153.200],
  ["M9", 945.840, 159.200],
  ["M9", 945.840, 165.200],
  ["M9", 953.840, 153.200],
  ["M9", 953.840, 159.200],
  ["M9", 953.840, 165.200],
  ["M9", 985.840, 153.200],
  ["M9", 985.840, 159.200],
  ["M9", 985.840, 165.200],
  ["M9", 993.840, 153.200],
  ["M9", 993.840, 159.200],
  ["M9", 993.840, 165.200],
]
