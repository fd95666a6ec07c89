# Elbert-RME walk engine partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                  # twice the estimate of 18,000

[limits]
ir_drop_pct = 0.8              # the partition's share of 2% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw = { fakeregfile_64x64 = 1.0, fakeregfile_32x46 = 1.0 }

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

# Outline after the freeze's resize: 146.448 x 77.76 um, 55% utilization
[[goal]]
figure = "die_area_um2"
max = 11388
