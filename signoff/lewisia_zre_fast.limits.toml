# Lewisia-ZRE fast grade sign-off limits, from the specification
# The base revision's function at 1.47456 GHz, in the outline and pins of the 1.2288 GHz grade
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

# Macro power scales with the access rate, which scales with the clock (1.2 times 3 and 2 mW)
[power]
macro_mw.fakeram_256x128 = 3.6
macro_mw.fakeram7_64x256 = 2.4

[routing]
top_layer = "M7"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6781
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets: the neighbours' own times, which a faster clock does not shorten
[[timing.port]]
name = "cap_*"
modes = ["func"]
input_ns = [0.0, 0.325]

[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "rep*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one output every 16/TAPS_PER_CYCLE cycles on each channel
[[goal]]
figure = "tap_cycles_per_output"
value = "bench_output_interval_cycles * bench_taps_per_cycle"
max = 16.0

# Outline of the 1.2288 GHz grade, so that either grade drops into the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 33727.0
