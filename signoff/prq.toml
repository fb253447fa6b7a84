# Jablonec-PRQ base revision
include = "signoff/prq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/prq.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each raw reset reaches only the two-stage reset synchronizers of both domains, which assert at once and release on an edge of their clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_regs.toggle_q", "u_csr.u_core.toggle_q"]
reason = "the register request and acknowledge toggles, each through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_regs.write_q", "u_csr.u_regs.addr_q", "u_csr.u_regs.wdata_q", "u_csr.u_regs.operand_q"]
reason = "the access is held from the request toggle until the acknowledge, and the core takes it when the synchronized request toggle moves"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core.result_q"]
reason = "the result is held before the acknowledge toggle flips, and the register side takes it when the synchronized acknowledge matches its request"

[[crossing]]
scheme = "synchroniser"
from = ["u_event.u_core.write_gray_q", "u_event.u_link.read_gray_q"]
reason = "the Gray-coded event FIFO pointers, which change one bit at a time, each through a two-stage synchronizer in the reading domain"

[[crossing]]
scheme = "qualified"
from = ["u_event.u_core.fifo_q"]
reason = "a FIFO word is written before the write pointer that covers it moves, and the link reads it only when the synchronized pointer shows it"
