include = ["signoff/gadolinite.limits.toml", "signoff/gadolinite.bumps.toml"]
design = "designs/gadolinite_freeze.json"

[files]
synth = "build/eco/synth/gadolinite.v"
def = "build/gadolinite/results/asap7/gadolinite/freeze/6_final.def"
gds = "build/gadolinite/results/asap7/gadolinite/freeze/6_final.gds"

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

# CHANGE AGAINST RELEASE 1.1
[frozen]
start = "build/gadolinite/results/asap7/gadolinite/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The ECO removes the 51 buffers that drove nothing on slice 3's unused chain outputs (50 spec_out_data bits
# and one cfg_out_data bit). Nothing reads those pins, so no function changes.
except = [
  "wire12805", "wire12861", "wire12862", "wire12863", "wire12864", "wire12865", "wire12866", "wire12867", "wire12868",
  "wire12869", "wire12870", "wire12871", "wire12872", "wire12873", "wire12874", "wire12875", "wire12876", "wire12877",
  "wire12878", "wire12879", "wire12880", "wire12881", "wire12882", "wire12883", "wire12884", "wire12885", "wire12886",
  "wire12887", "wire12888", "wire12889", "wire12890", "wire12891", "wire12892", "wire12893", "wire12894", "wire12895",
  "wire12896", "wire12897", "wire12898", "wire12899", "wire12900", "wire12901", "wire12902", "wire12903", "wire12904",
  "wire12905", "wire12906", "wire12907", "wire12908", "wire12909", "wire12910",
]
reason = "buffers without a load on slice 3's unused chain outputs, removed by the ECO"

# ECO TARGETS
# Twice the cells and nets that the plan counts from the patch, and no existing cell moved.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 38

[[goal]]
figure = "cells_removed"
max = 51

[[goal]]
figure = "nets_rerouted"
max = 192
