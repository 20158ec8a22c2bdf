include = ["signoff/gldpc_engine_eco2.limits.toml", "signoff/power_sources.toml"]
design = "eco/eco2/design.json"
patience = 4

[vars]
work = "build/flow"

# The patched synthesis, and the ECO's own results beside ECO 1's
[files]
synth = "$work/results/asap7/gldpc_engine/eco2/1_2_yosys.v"
odb = "$work/results/asap7/gldpc_engine/eco2/6_final.odb"
gds = "$work/results/asap7/gldpc_engine/eco2/6_final.gds"

# ECO 1's final database, rebuilt by make, and a change in metal and via layers only
[frozen]
start = "$work/results/asap7/gldpc_engine/eco1/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]

# Functional mode first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift at 200 MHz, clock gates left open to the timer
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Functional ports while the chains shift, at their functional budgets
[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "dec_*"
modes = ["shift"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "stat_*"
modes = ["shift"]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# Scan ports in the functional mode, at 40% of the period like the shift budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6

# Test mode while shifting, static, budgeted as a scan input
[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

# Clock, reset and the remaining test controls: drivers only
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched by the flow after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset, asserted asynchronously and released through the two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode free the reset synchronizer bypass is live; in test the tester drives rst_n synchronously"

# Sustained four-iteration workload, in its steady window
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# Release 1.3's views of ECO 2
[[rebuilt]]
committed = "views/eco2/gldpc_engine.lef"
built = "build/eco2/views/gldpc_engine.lef"

[[rebuilt]]
committed = "views/eco2/gldpc_engine_ss.lib"
built = "build/eco2/views/gldpc_engine_ss.lib"

[[rebuilt]]
committed = "views/eco2/gldpc_engine_ff.lib"
built = "build/eco2/views/gldpc_engine_ff.lib"

# The patch reconnects spare gates only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The patch touches 19 nets: the 4 old next-state nets, the 4 flag outputs and beat_framing,
# which gain spare inputs, the 2 tie nets, which lose them, and 8 new ones. The whole-die
# route of trial eco2_01 rerouted exactly those 19 by sign-off's count and moved no
# neighbour, and a second run of it wrote a byte-identical database. The allowance of 6 is
# for neighbours that the router might move on an ECO 1 database built otherwise.
[[goal]]
figure = "nets_rerouted"
max = 25
