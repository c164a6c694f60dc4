# Line log index, top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000

# core_clk 900 MHz and reg_clk 50 MHz in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# host fabric drive and load on every port, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# append and lookup requests
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# lookup response
[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# drain stream to the flash back end
[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# register port on reg_clk
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 5.0

# sustained rates and lookup latency, from the workload bench
[[goal]]
figure = "bench_lookup_rate"
min = 1.0

[[goal]]
figure = "bench_append_rate"
min = 0.5

[[goal]]
figure = "bench_lookup_latency"
max = 14

# outline at RTL freeze: 3:2 die, west edge long, channels at most 12 um (270.22 x 405.27 um)
[[goal]]
figure = "die_area_um2"
max = 110600
