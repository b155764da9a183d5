include = "signoff/rde.limits.toml"
design = "design.json"

[files]
synth = "build/flow/rde.synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Behavioural models with the LEF pins; the kit ships none or an OR-writing one
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/rde_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rde_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
