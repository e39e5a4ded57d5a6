# flow_exporter_1100: the specification's limits for the top level at the 1.1 GHz speed grade

kind = "block"
kit = "asap7"
cells = 34000

# IR drop: 3% per rail, shared as 1% in the slice and 2% at the top
[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Record streams, on clk_core, with the external delays of the 1.0 GHz part
[[timing.port]]
name = "rec*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

# Export bus, on clk_inj
[[timing.port]]
name = "exp*"
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.640]

# Export bus throughput in the sustained workload (line rate 200 Gb/s)
[[goal]]
figure = "bench_export_gbps"
min = 190.0

# Outline frozen with the RTL: 478.224 x 367.740 um, a 1.3:1 rectangle
[[goal]]
figure = "die_area_um2"
max = 175863.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.29
max = 1.31
