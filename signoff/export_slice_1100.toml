# export_slice_1100: sign-off configuration, at the 1.1 GHz speed grade, of the hardened slice
include = "signoff/export_slice_1100.limits.toml"
design = "designs/export_slice_1100.json"

[files]
synth = "build/export_slice/synth/export_slice.v"
def = "build/export_slice/final/export_slice.def"
gds = "build/export_slice/final/export_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/export_slice_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/export_slice.shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/macros/fakeram_32x46.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# Port budgets, derived from the top's in the plan (section "Slice port
# budgets"): the top takes 60% of each cycle, 545 ps of clk_core's 909
[[timing.port]]
name = "scan*"
input_ns = [0.03, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25

[[timing.port]]
name = "queue*"
input_ns = [0.03, 0.768]
output_ns = [0.0, 0.768]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25

[[timing.port]]
name = "*"
input_ns = [0.03, 0.545]
output_ns = [0.0, 0.545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25

# Scan is added after synthesis: the flops are swapped after the floorplan
# and stitched after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# The top steers each word by its slice field, so the slice never reads it.
[[allow]]
what = "unread_input"
names = ["rec_meta[3]", "rec_meta[4]", "rec_meta[5]"]
reason = "the slice field of the metadata (bits 5:3) selects the slice at the top; a slice only sees its own words"

# Crossings, all inside the export queue
[[crossing]]
scheme = "synchroniser"
from = ["u_queue.acknowledge", "u_queue.descriptor_gray", "u_queue.read_gray", "u_queue.request", "u_queue.retire_gray"]
reason = "Gray-coded pointers, which move one bit at a time, and the clear handshake's request and acknowledge levels, each through a two-flop bit_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_queue.g_descriptor[*].words", "u_queue.g_descriptor[*].empty"]
reason = "descriptor FIFO entries, written a core cycle before the Gray descriptor pointer that makes them visible, and read only behind that pointer's synchronized copy"

# Release 1.4: the grade's goals. Cells and area are release 1.3's (R33)
# with 5% of room, as for the 1.0 GHz configuration on the same layout.
[[goal]]
figure = "placed_cells"
max = 35845

[[goal]]
figure = "cell_area_um2"
max = 6035.6

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "bench_export_gbps"
min = 190.0
