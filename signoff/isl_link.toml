# Sign-off configuration of isl_link
include = ["signoff/isl_link.limits.toml", "signoff/isl_link.bumps.toml"]
design = "design.json"

[files]
synth = "build/isl_link/synth/isl_link.v"
def = "build/isl_link/5_final.def"
gds = "build/isl_link/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isl_link.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isl_link.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after placement"
