# Jablonec-PRQ base revision
include = "signoff/prq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/prq.v"
def = "build/flow/prq_final.def"
gds = "build/flow/prq_final.gds"

# Macros, with our own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/prq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prq_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
