# Jablonec-PRQ eight-bank derivative: the base with EVT_MASK at TRACK_BANKS = 8, in an outline of its own
include = "signoff/prq_8bank.limits.toml"
design = "build/bank8/design.json"

[files]
synth = "build/bank8/synth/prq.v"
def = "build/bank8_slew/flow/6_final.def"
gds = "build/bank8_slew/flow/6_final.gds"

# Same ports, edges and order as the first stepping, on a smaller outline
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pin_order"]
reason = "the derivative plugs into the same links of a smaller quadrant, so it keeps the first stepping's ports on the same edges in the same order; its outline and pin positions are its own"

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
reason = "each raw reset clears only the two-stage reset synchronizers of both domains, which release on the second edge of their clock. The core reset's copy in the register domain resets the register side of both crossings and decides one other flop, the acknowledge register, which the access sequence follows on the next edge. The register reset's copy in the core domain passes one more core_clk flop before it reaches any core logic (Jablonec-PRQ specification, Clocks, resets and crossings; make reset-copies)"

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

# Reserved fields
[[allow]]
what = "constant_output"
names = [
    "fw_addr[0]", "fw_addr[1]", "fw_addr[2]", "fw_addr[3]", "fw_addr[4]", "fw_data[60]", "fw_data[61]", "fw_data[62]",
    "fw_data[63]", "fw_data[116]", "fw_data[117]", "fw_data[118]", "fw_data[119]", "fw_data[120]", "fw_data[121]", "fw_data[122]",
    "fw_data[123]", "fw_data[124]", "fw_data[125]", "fw_data[126]", "fw_data[127]", "fw_data[128]", "fw_data[129]", "fw_data[130]",
    "fw_data[131]", "fw_data[132]", "fw_data[133]", "fw_data[134]", "fw_data[135]", "fw_data[136]", "fw_data[137]", "fw_data[138]",
    "fw_data[139]", "fw_data[140]", "fw_data[141]", "fw_data[142]", "fw_data[143]", "fw_data[144]", "fw_data[145]", "fw_data[146]",
    "fw_data[147]", "fw_data[148]", "fw_data[149]", "fw_data[150]", "fw_data[151]", "fw_data[152]", "fw_data[153]", "fw_data[154]",
    "fw_data[155]", "fw_data[156]", "fw_data[157]", "fw_data[158]", "fw_data[159]", "fw_data[160]", "fw_data[161]", "fw_data[162]",
    "fw_data[163]", "fw_data[164]", "fw_data[165]", "fw_data[166]", "fw_data[167]", "fw_data[168]", "fw_data[169]", "fw_data[170]",
    "fw_data[171]", "fw_data[172]", "fw_data[173]", "fw_data[174]", "fw_data[175]", "fw_data[176]", "fw_data[177]", "fw_data[178]",
    "fw_data[179]", "fw_data[180]", "fw_data[181]", "fw_data[182]", "fw_data[183]", "fw_data[184]", "fw_data[185]", "fw_data[186]",
    "fw_data[187]", "fw_data[188]", "fw_data[189]", "fw_data[190]", "fw_data[191]", "fw_data[192]", "fw_data[193]", "fw_data[194]",
    "fw_data[195]", "fw_data[196]", "fw_data[197]", "fw_data[198]", "fw_data[199]", "fw_data[200]", "fw_data[201]", "fw_data[202]",
    "fw_data[203]", "fw_data[204]", "fw_data[205]", "fw_data[206]", "fw_data[207]", "fw_data[208]", "fw_data[209]", "fw_data[210]",
    "fw_data[211]", "fw_data[212]", "fw_data[213]", "fw_data[214]", "fw_data[215]", "fw_data[216]", "fw_data[217]", "fw_data[218]",
    "fw_data[219]", "fw_data[220]", "fw_data[221]", "fw_data[222]", "fw_data[223]", "fw_data[224]", "fw_data[225]", "fw_data[226]",
    "fw_data[227]", "fw_data[228]", "fw_data[229]", "fw_data[230]", "fw_data[231]", "fw_data[232]", "fw_data[233]", "fw_data[234]",
    "fw_data[235]", "fw_data[236]", "fw_data[237]", "fw_data[238]", "fw_data[239]", "fw_data[240]", "fw_data[241]", "fw_data[242]",
    "fw_data[243]", "fw_data[244]", "fw_data[245]", "fw_data[246]", "fw_data[247]", "fw_data[248]", "fw_data[249]", "fw_data[250]",
    "fw_data[251]", "fw_data[252]", "fw_data[253]", "fw_data[254]", "fw_data[255]", "rp_data[52]", "rp_data[53]", "rp_data[54]",
    "rp_data[55]", "rp_data[56]", "rp_data[57]", "rp_data[58]", "rp_data[59]", "rp_data[60]", "rp_data[61]", "rp_data[62]",
    "rp_data[63]", "evt_data[36]", "evt_data[37]", "evt_data[38]", "evt_data[39]", "evt_data[40]", "evt_data[41]", "evt_data[42]",
    "evt_data[43]", "evt_data[44]", "evt_data[45]", "evt_data[46]", "evt_data[47]", "evt_data[48]", "evt_data[49]", "evt_data[50]",
    "evt_data[51]", "evt_data[52]", "evt_data[53]", "evt_data[54]", "evt_data[55]", "evt_data[56]", "evt_data[57]", "evt_data[58]",
    "evt_data[59]", "evt_data[60]", "evt_data[61]", "evt_data[62]", "evt_data[63]",
]
reason = "fw_addr bits 4:0 are 0 for 32-byte descriptors, and reserved bits of the descriptor, the root-port response and the event record are driven as 0 (Jablonec-PRQ interface)"

[[allow]]
what = "unread_input"
names = [
    "pr_data[103]", "pr_data[104]", "pr_data[105]", "pr_data[106]", "pr_data[107]", "pr_data[108]", "pr_data[109]", "pr_data[110]",
    "pr_data[111]", "pr_data[112]", "pr_data[113]", "pr_data[114]", "pr_data[115]", "pr_data[116]", "pr_data[117]", "pr_data[118]",
    "pr_data[119]", "pr_data[120]", "pr_data[121]", "pr_data[122]", "pr_data[123]", "pr_data[124]", "pr_data[125]", "pr_data[126]",
    "pr_data[127]", "cq_data[56]", "cq_data[57]", "cq_data[58]", "cq_data[59]", "cq_data[60]", "cq_data[61]", "cq_data[62]",
    "cq_data[63]", "cq_data[64]", "cq_data[65]", "cq_data[66]", "cq_data[67]", "cq_data[68]", "cq_data[69]", "cq_data[70]",
    "cq_data[71]", "cq_data[72]", "cq_data[73]", "cq_data[74]", "cq_data[75]", "cq_data[76]", "cq_data[77]", "cq_data[78]",
    "cq_data[79]", "cq_data[80]", "cq_data[81]", "cq_data[82]", "cq_data[83]", "cq_data[84]", "cq_data[85]", "cq_data[86]",
    "cq_data[87]", "cq_data[88]", "cq_data[89]", "cq_data[90]", "cq_data[91]", "cq_data[92]", "cq_data[93]", "cq_data[94]",
    "cq_data[95]", "reg_addr[0]", "reg_addr[1]",
]
reason = "reserved bits of the page request and the guest response are ignored, and register addresses are byte addresses of 32-bit registers whose bits 1:0 are ignored (Jablonec-PRQ interface)"

# Root clock gates, read by hierarchy around the main testbench
[[extra_bench]]
top = "prq_gates_tb"
files = ["build/bank8/tb/prq_tb_pkg.sv", "build/bank8/tb/prq_tb.sv", "build/bank8/tb/prq_gates_tb.sv"]
plusargs = ["+test=workload +cases=tests/cases_8bank/", "+test=regs +cases=tests/cases_8bank/"]
