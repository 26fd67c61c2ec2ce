# Lane partition of the 1.1 GHz grade: files and settings that follow the implementation
include = "signoff/lane_1100.limits.toml"
design = "designs/lane_1100.json"

[files]
synth = "build/lane_1100/synth.v"
def = "build/lane_1100/final.def"
gds = "build/lane_1100/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/lane_1100_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_1100_shift.sdc"]

# Port budgets: half the cycle on each side of the lane edge, and half the
# shift period for the scan pins (the specification, "Timing budgets at the
# boundaries")
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4545]
output_ns = [0.0, 0.4545]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops, ties the clock gates' test enables to scan_en and stitches the chains after synthesis"

