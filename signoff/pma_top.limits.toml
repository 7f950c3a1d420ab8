kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_2048x39 = 4.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.980
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.220703125
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "res_tready"
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_pct = [0.0, 40.0]

[[goal]]
figure = "bench_symbol_cycles"
max = 520
