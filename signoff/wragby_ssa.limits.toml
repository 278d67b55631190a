# Wragby-SSA engine, top level
kind = "block"
kit = "asap7"
cells = 56000                  # ceiling at twice the 28,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.5              # top share of the 3% per-rail budget; the tile holds 0.5%

[routing]
top_layer = "M7"               # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# compute clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.025]

# fabric clock, functional
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# streams on the north edge, abutting the L2 slice
# Signals driven by the L2 slice arrive 375 ps after the clock; signals it samples must reach it 333 ps before.
[[timing.port]]
name = "activation_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "weight_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.333]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.333]

# AHB-Lite on the south edge, on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.690]
output_ns = [0.0, 0.690]

# sustained throughput, one 8-pixel output tile of a 256-channel layer
[[goal]]
figure = "bench_output_tile_cycles"
max = 128

[[goal]]
figure = "bench_dense_output_tile_cycles"
max = 256

# block outline fixed at RTL freeze, 408.132 x 255.420 um (1.6:1 on the row grid)
[[goal]]
figure = "die_area_um2"
max = 104246
