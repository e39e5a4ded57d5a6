# export_slice, release 1.2: the inactivity timeout in ticks, as an ECO on
# the routed slice of release 1.1
include = "signoff/export_slice.limits.toml"
design = "designs/export_slice_eco.json"

[files]
synth = "build/eco/export_slice/synth/export_slice.v"
def = "build/eco/export_slice/final/export_slice.def"
gds = "build/eco/export_slice/final/export_slice.gds"

# The ECO starts from the released layout. It adds the tick counter, a
# clock gate and its enable for each collector's timers, and hold buffers
# where needed, in free sites, and routes the nets whose pins change again.
# So the netlist, its logic, the clock tree (two gates, ten new flops) and
# the base layers change, and wires change on the routing layers. Fill and
# decap cells give way where the new cells go, and fill closes the gaps.
[frozen]
start = "build/export_slice/final/export_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO: new logic, two clock gates and ten scan flops in free sites, with the nets whose pins change routed again"

# Estimates made from the change before the ECO ran (see the plan, section
# "Release 1.2 ECO"): 43 cells and up to 20 hold buffers, no released cell
# moved, 58 nets whose pins change and up to 22 more that the router or
# hold repair touch.
[[goal]]
figure = "cells_added"
max = 63

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

[[mode]]
name = "func"
sdc = ["constraints/export_slice.func.sdc"]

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
# budgets"): the top takes 60% of each cycle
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
input_ns = [0.03, 0.6]
output_ns = [0.0, 0.6]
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

# Mutants only in the changed module and the top module, which sign-off
# can't keep. The others are as in release 1.1, whose sign-off ran their
# mutants. The memory and synchronizer wrappers and the rotator have no
# instance of their own in the design that sign-off reads, so the modules
# that hold them keep them.
[[mutants.keep]]
module = "byte_compactor"
reason = "unchanged since release 1.1, whose mutants ran there"

[[mutants.keep]]
module = "clock_gate"
reason = "unchanged since release 1.1, whose mutants ran there"

[[mutants.keep]]
module = "collector_merge"
reason = "unchanged since release 1.1, whose mutants ran there"

[[mutants.keep]]
module = "drain_engine"
reason = "unchanged since release 1.1, whose mutants ran there"

[[mutants.keep]]
module = "export_queue"
reason = "unchanged since release 1.1, whose mutants ran there"

[[mutants.keep]]
module = "message_buffer"
reason = "unchanged since release 1.1, whose mutants ran there"

[[mutants.keep]]
module = "offset_tracker"
reason = "unchanged since release 1.1, whose mutants ran there"

[[mutants.keep]]
module = "slice_ingress"
reason = "unchanged since release 1.1, whose mutants ran there"

[[mutants.keep]]
module = "template_table"
reason = "unchanged since release 1.1, whose mutants ran there"
