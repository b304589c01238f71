include = "signoff/balsas_mod.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/balsas_mod.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/balsas_mod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/balsas_mod.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
workload = "test=workload"
