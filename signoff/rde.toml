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

# APB request and acknowledge levels, each through its own two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["apb_req", "core_ack"]
reason = "four-phase request and acknowledge levels between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["apb_addr", "apb_write", "apb_wdata"]
reason = "held by the APB side while the request level is high"

[[crossing]]
scheme = "qualified"
from = ["core_rdata", "core_err"]
reason = "held by the core side while the acknowledge level is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset pin is sampled by two plain flip-flops in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test mode takes the reset pins past their synchronizers for scan capture"

[[allow]]
what = "unread_input"
names = ["fd_offset[0]", "fd_offset[1]", "fd_offset[2]", "fd_offset[3]", "fd_offset[4]"]
reason = "beats are 32-byte aligned in the command, so offset bits 4:0 are ignored"
