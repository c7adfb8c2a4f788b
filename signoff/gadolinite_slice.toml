include = "signoff/gadolinite_slice.limits.toml"
design = "designs/gadolinite_slice.json"

[files]
synth = "build/gadolinite_slice/synth/gadolinite_slice.v"
def = "build/gadolinite_slice/results/asap7/gadolinite_slice/base/6_final.def"
gds = "build/gadolinite_slice/results/asap7/gadolinite_slice/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gadolinite_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gadolinite_slice_shift.sdc"]

# PORT BUDGETS
# A chain hop leaves 420 ps inside the launching slice, whose east pins are fed from its west-edge
# registers, and 210 ps inside the capturing one, which pads its inputs for hold. Other hops leave
# 270 ps inside either block, so 700 ps of every functional cycle lie outside. The reset register
# stands beside the pin, and scan pins reach top ports directly. The first entry that matches a
# port binds.
[[timing.port]]
name = "spec_in_*"
modes = ["func"]
input_ns = [0.0, 0.76]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_in_*"
modes = ["func"]
input_ns = [0.0, 0.76]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_in_*"
modes = ["func"]
input_ns = [0.0, 0.76]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "spec_out_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_out_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_out_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

# The delay line's macros stand in the rest of the top, which the bench runs around this block.
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched after the first global placement, and scan_en is low in functional mode"

[power]
workload = "test=workload"

# POWER GOAL
# Release 1.4's figure less the savings that the plan's Power section predicts.
[[goal]]
figure = "power_mw"
max = 32.89

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["spec_out_update[3]"]
reason = "each slice shifts the update bits right by one as it passes the control word on, so the top bit leaves as 0"

[[allow]]
what = "unread_input"
names = ["inc_valid"]
reason = "the increment's timing follows the control word's update bit; inc_valid is read only by an assertion of the coefficient bank"
