include = "signoff/rde.limits.toml"
name = "rde_eco"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/rde.synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/views/rde_top.gds"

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
workload = "test=workload,seed=1"

# APB request and acknowledge levels, each through its own two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["apb_req_reg", "core_ack_reg"]
reason = "four-phase request and acknowledge levels between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["apb_addr[*]_reg", "apb_write_reg", "apb_wdata[*]_reg"]
reason = "held by the APB side while the request level is high"

[[crossing]]
scheme = "qualified"
from = ["core_rdata[*]_reg", "core_err_reg"]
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

[[allow]]
what = "constant_output"
names = ["tl_hdr[9]", "tl_hdr[10]", "tl_hdr[11]", "tl_hdr[12]", "tl_hdr[13]", "tl_hdr[14]", "tl_hdr[15]", "tl_hdr[16]",
         "tl_hdr[17]", "tl_hdr[18]", "tl_hdr[19]", "tl_hdr[20]", "tl_hdr[21]", "tl_hdr[22]", "tl_hdr[23]", "tl_hdr[24]",
         "tl_hdr[25]", "tl_hdr[26]", "tl_hdr[27]", "tl_hdr[28]", "tl_hdr[30]", "tl_hdr[31]",
         "tl_hdr[40]", "tl_hdr[41]", "tl_hdr[42]", "tl_hdr[43]", "tl_hdr[44]", "tl_hdr[45]", "tl_hdr[46]", "tl_hdr[47]",
         "tl_hdr[96]", "tl_hdr[97]"]
reason = "fixed fields of the memory write request header: format and type, traffic class, attributes and flags, tag, bit 9 of a length that never exceeds 65 dwords, and the reserved address bits 1:0 of the four-dword form"

# The ECO starts from the frozen routed database and keeps its outline and pins
[frozen]
start = "build/flow/final.odb"
keep = ["pins", "outline"]
reason = "the bit-bucket ECO changes only logic inside the AGUs, placed and routed on the frozen database"

# Size of the change, from the cone difference on the placed database before any routed run: 47 new cells and
# 133 nets with new pins or cells, with room for buffers on the new nets and for nets that the router reroutes to
# reach their pins (run record *Bit-bucket ECO stage on the frozen database*)
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 200
