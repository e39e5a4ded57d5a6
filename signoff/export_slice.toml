# export_slice: sign-off configuration of the hardened slice
include = "signoff/export_slice.limits.toml"
design = "designs/export_slice.json"

[files]
synth = "build/export_slice/synth/export_slice.v"
def = "build/export_slice/final/export_slice.def"
gds = "build/export_slice/final/export_slice.gds"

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
