# Jablonec-PRQ eight-bank derivative of the base, flat block on ASAP7
# The base with EVT_MASK at eight tracker banks (22 macros) in an outline of its own;
# clocks, port budgets and limits as the 0.9 GHz base, cells twice its own estimate (35,500).
kind = "block"
kit = "asap7"
cells = 71000

[timing]
max_delay_ns = 1.111

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West links, next to the root complex
[[timing.port]]
name = ["pr_*", "rp_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# East edge: fabric write port
[[timing.port]]
name = ["fw_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# East edge: command-queue link
[[timing.port]]
name = ["cq_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# North edge: register port and event link on reg_clk
[[timing.port]]
name = ["reg_*", "evt_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports, 40% of the clock that times them
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated macro power for the drop analysis
[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 1.5

# Throughput and latency from the bench
[[goal]]
figure = "bench_requests_per_cycle"
min = 0.9

[[goal]]
figure = "bench_responses_per_cycle"
min = 0.45

[[goal]]
figure = "bench_max_issue_latency_cycles"
max = 12

# Outline of the eight-bank derivative, held by both of its revisions:
# 183.924 x 147.150 um
[[goal]]
figure = "die_area_um2"
min = 27060
max = 27070
