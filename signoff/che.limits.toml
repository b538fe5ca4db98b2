# Furka-CHE channel estimator, one carrier: the specification's limits

kind = "block"
kit = "asap7"

# planned size, corrected after trial synthesis at 3 lanes gave 99,170 cells (first planned
# at about 48,000 placed); the size check allows 1.5 times this
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_128x64 = 1.5

[timing]
# crossings between clk and pclk, and asynchronous inputs, within one core period
max_delay_ns = 1.01725

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets by interface; each applies to both directions of its interface
[[timing.port]]
name = "pilot_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "tmr_*"
modes = ["func"]
input_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# throughput and latency, from the testbench's FIGURE lines; budgets scale with the lane count
[[goal]]
figure = "subband_cycles_at_4_lanes"
value = "bench_subband_cycles * bench_lanes / 4"
max = 2400

[[goal]]
figure = "symbol_cycles_at_4_lanes"
value = "bench_symbol_cycles * bench_lanes / 4"
max = 84000

[[goal]]
figure = "bench_max_tracker_latency"
max = 32

# outline fixed at RTL freeze by 46% utilization: die 261.90 x 166.32 um
[[goal]]
figure = "die_area_um2"
max = 43560
