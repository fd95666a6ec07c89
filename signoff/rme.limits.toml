# Elbert-RME top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                  # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 1.2              # the top's share of 2% per rail; a partition adds up to 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

# Clocks
[[timing.clock]]
name = "clk_lite"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_lite"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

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

# Port budgets
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "media_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dram_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput and latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_hit_gbytes_per_s"
min = 64

[[goal]]
figure = "bench_max_latency_cycles"
max = 10

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline fixed at RTL freeze: die 480 x 240 um (2:1)
[[goal]]
figure = "die_area_um2"
max = 115200
