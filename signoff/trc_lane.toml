include = "signoff/trc_lane.limits.toml"
design = "designs/trc_lane.json"

[files]
synth = "build/trc_lane/synth.v"
def = "build/trc_lane/6_final.def"
gds = "build/trc_lane/6_final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/trc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trc_lane.sdc"]

# PORT BUDGETS
# Shares of the port paths between the lane, the channel or strip, and the
# partition on the other side, as set in the lane constraints.
[[timing.port]]
name = ["s_axis_*", "scan_in"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = ["west_in_*", "east_in_*"]
input_ns = [0.0, 0.362]

[[timing.port]]
name = ["west_out_*", "east_out_*"]
output_ns = [0.0, 0.362]

[[timing.port]]
name = ["rst", "shift_*", "flag_ready", "flag_release", "lut_*", "cfg_*"]
input_ns = [0.0, 0.372]

[[timing.port]]
name = ["grad_*", "flag_valid", "flag_data", "stat_*"]
output_ns = [0.0, 0.372]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after the first placement; the RTL leaves scan_in unread and ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["lane_edge"]
reason = "tied to constants by the top for each lane instance"
