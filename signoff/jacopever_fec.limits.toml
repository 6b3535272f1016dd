# Jacopever-FEC sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned cells, corrected after the first synthesis of the full design;
# the size check allows half as many again
cells = 100000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# requirement 7: each SRAM draws exactly this in the drop analysis; sign-off adds
# it to the macro's own Liberty power, so the macros' views must carry none
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_128x64 = 1.5

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# input stream from the demapper at the west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_L"

# output stream to the deinterleaver across a channel
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.444]
load_ff = 10

# AHB-Lite on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# every other port, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# sustained workload at the threshold error rate: longest window sweep, stalls included, in core cycles
[[goal]]
figure = "bench_sweep_cycles_max"
max = 85

# outline fixed at RTL freeze: 285.822 x 178.740 um, from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 51088
