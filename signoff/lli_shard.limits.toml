# Line log index, shard partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

# core_clk 900 MHz in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0

# outline at RTL freeze: square die from 52% starting utilization (109.78 x 109.89 um)
[[goal]]
figure = "die_area_um2"
max = 12200
