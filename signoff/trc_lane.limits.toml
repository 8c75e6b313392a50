kind = "block"
kit = "asap7"
cells = 72000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x64 = 2.0

# The outline at RTL freeze holds the cells and macros at 66% utilization,
# and 1% more for closure.
[[goal]]
figure = "die_area_um2"
max = 24400
