# Elbert-RME bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 37000                  # twice the estimate of 18,500

[limits]
ir_drop_pct = 0.8              # the partition's share of 2% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 1.5, fakeram_256x128 = 2.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline fixed at RTL freeze: 146.448 x 88.56 um, 54% utilization
[[goal]]
figure = "die_area_um2"
max = 12970
