# GLDPC decoder engine, metal-only ECO 2: the specification's limits, the same as the block's
kind = "block"
kit = "asap7"

# Ceiling, twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3.0

# Signals on M1 to M7, chip power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power assumed for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_fanout = 24

# Functional clock, 1.125 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Scan shift, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# LLR input and ready, abutting demapper
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Decoded output, deframer farther away
[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# Frame status, beside the decoded output
[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# Half-iteration at 2 lanes, every bench run
[[goal]]
figure = "bench_max_half_iteration_cycles"
max = 584

# SISO latency, every bench run
[[goal]]
figure = "bench_max_siso_latency_cycles"
max = 56

# Four-iteration frame, sustained workload
[[goal]]
figure = "bench_frame_cycles"
max = 4672

# Coded throughput of the sustained workload
[[goal]]
figure = "coded_gbps"
value = "8192.0 / (bench_frame_cycles * period_ns)"
min = 1.97

# Outline fixed at RTL freeze: 178.63 x 143.10 um, a 1.25:1 core at 54% of the synthesized area
[[goal]]
figure = "die_area_um2"
max = 25570
