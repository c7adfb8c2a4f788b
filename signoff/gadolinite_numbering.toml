include = ["signoff/gadolinite.limits.toml", "signoff/gadolinite.bumps.toml"]
design = "designs/gadolinite_numbering.json"

[files]
synth = "build/eco/numbering_synth/gadolinite.v"
def = "build/gadolinite/results/asap7/gadolinite/base/6_final.def"
gds = "build/gadolinite/results/asap7/gadolinite/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gadolinite_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gadolinite_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

# The coefficient and error-buffer macros stand inside the partitions.
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

# HARDENED PARTITIONS
[[macro]]
name = "gadolinite_slice"
lef = "build/gadolinite_slice/views/gadolinite_slice.lef"
gds = "build/gadolinite_slice/results/asap7/gadolinite_slice/base/6_final.gds"
lib = { slow = "build/gadolinite_slice/views/gadolinite_slice_slow.lib", typical = "build/gadolinite_slice/views/gadolinite_slice_typical.lib", fast = "build/gadolinite_slice/views/gadolinite_slice_fast.lib" }

[[macro]]
name = "gadolinite_gradient"
lef = "build/gadolinite_gradient/views/gadolinite_gradient.lef"
gds = "build/gadolinite_gradient/results/asap7/gadolinite_gradient/base/6_final.gds"
lib = { slow = "build/gadolinite_gradient/views/gadolinite_gradient_slow.lib", typical = "build/gadolinite_gradient/views/gadolinite_gradient_typical.lib", fast = "build/gadolinite_gradient/views/gadolinite_gradient_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are stitched after the first global placement, and scan_en is low in functional mode"

[power]
workload = "test=workload,cases=cases"

# POWER GOAL
# Release 1.4's figure less the savings that the plan's Power section predicts.
[[goal]]
figure = "power_mw"
max = 182.38
