# flow_exporter_1100: sign-off configuration, at the 1.1 GHz speed grade, of the top level
include = ["signoff/flow_exporter_1100.limits.toml", "signoff/flow_exporter.bumps.toml"]
design = "designs/flow_exporter_1100.json"

[files]
synth = "build/flow_exporter/synth/flow_exporter.v"
def = "build/flow_exporter/final/flow_exporter.def"
gds = "build/flow_exporter/final/flow_exporter.gds"

[[mode]]
name = "func"
sdc = ["constraints/flow_exporter_1100.func.sdc"]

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
lef = "build/export_slice/views/export_slice.lef"
gds = "build/export_slice/final/export_slice.gds"
lib = { slow = "build/export_slice/views_1100/export_slice_slow.lib", fast = "build/export_slice/views_1100/export_slice_fast.lib", typical = "build/export_slice/views_1100/export_slice_typical.lib" }
report = "build/signoff/export_slice_1100/report.json"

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

# Release 1.4: the grade's goals. Cells and area are release 1.3's (R33)
# with 5% of room, as for the 1.0 GHz configuration on the same layout.
[[goal]]
figure = "placed_cells"
max = 50807

[[goal]]
figure = "cell_area_um2"
max = 8016.5

[[goal]]
figure = "hold_slack_ns"
min = 0.010
