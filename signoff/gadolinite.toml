include = ["signoff/gadolinite.limits.toml", "signoff/gadolinite.bumps.toml"]
design = "designs/gadolinite.json"

# The frozen RTL is synthesized but no longer laid out: the top is laid out from its patched copy, under
# signoff/gadolinite_numbering.toml.
[files]
synth = "build/gadolinite/synth/gadolinite.v"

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
