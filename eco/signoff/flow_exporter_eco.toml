# flow_exporter, release 1.2: the released top layout with the slice of the
# tick-timeout ECO
include = ["signoff/flow_exporter.limits.toml", "signoff/flow_exporter.bumps.toml"]
design = "designs/flow_exporter_eco.json"

[files]
synth = "build/flow_exporter/synth/flow_exporter.v"
def = "build/eco/flow_exporter/final/flow_exporter.def"
gds = "build/eco/flow_exporter/final/flow_exporter.gds"

# The top's layout is the released one: only the slices' GDS and views
# change. Its final DEF is a copy of the release's, which sign-off's frozen
# check refuses as a start ("frozen.start is the final layout itself"), so
# the start is the release's final netlist and the kinds that a netlist
# holds are kept. Placement, pins, outline and wires are held by make
# eco-top-layout, which finds the DEF byte for byte the release's.
[frozen]
start = "build/flow_exporter/final/flow_exporter.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the layout kinds need a DEF start, and the only start is the final DEF itself; an own check holds them"

# With a netlist as the start, frozen measures no moved cell or rerouted
# net; the byte-for-byte DEF of make eco-top-layout means none of either.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/flow_exporter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flow_exporter.shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "export_slice"
lef = "build/eco/export_slice/views/export_slice.lef"
gds = "build/eco/export_slice/final/export_slice.gds"
lib = { slow = "build/eco/export_slice/views/export_slice_slow.lib", fast = "build/eco/export_slice/views/export_slice_fast.lib", typical = "build/eco/export_slice/views/export_slice_typical.lib" }

# Scan and shift-mode port budgets, and the ports' drivers and loads. The
# functional budgets of rec* and exp* are the specification's, in the
# included limits.
[[timing.port]]
name = "scan*"
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "rec*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "exp*"
modes = ["shift"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.64]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan is added after synthesis, as in the slice.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
reason = "asynchronous core reset input, released through the two-flop synchronizer of reset_sync"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_inj_n"]
reason = "asynchronous inject reset input, released through the two-flop synchronizer of reset_sync"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
reason = "scan inputs move only in shift mode; in functional mode scan_en holds every scan flop on its D input, so nothing reads them"

# Mutants as in release 1.1's configuration: the changed module lies inside
# the slice, which is a hardened block here, so the draw is over the top's
# own modules, now with the patched bench.
