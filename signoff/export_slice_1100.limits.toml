# export_slice_1100: the specification's limits for the hardened slice at the 1.1 GHz speed grade

kind = "block"
kit = "asap7"
cells = 54000

# IR drop: 3% per rail, shared as 1% in the slice and 2% at the top
[limits]
ir_drop_pct = 1.0

# Signals and supplies on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Macro power estimates for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeram_32x46 = 0.5

# Functional mode: clk_core at 1.1 GHz, clk_inj as at 1.0 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_inj"
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.010, 0.038]

# Scan shift at 200 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_inj"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.038]

# Outline frozen with the RTL: 109.728 x 149.040 um, 47% starting utilization
[[goal]]
figure = "die_area_um2"
max = 16354.0
