# Wragby-SSA compute tile, hardened partition
kind = "block"
kit = "asap7"
cells = 72000                  # ceiling near twice the 39,000-cell estimate; 1.5 x 72,000 stays within one level's sign-off capacity

[limits]
ir_drop_pct = 0.5              # tile share of the 3% per-rail budget; the top holds 2.5%

[routing]
top_layer = "M5"               # tiles use M1 to M5 only
top_supply_layer = "M5"

# compute clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.010, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# tile outline fixed at RTL freeze, 87.696 x 66.420 um (68% utilization at the floorplan)
[[goal]]
figure = "die_area_um2"
max = 5825
