# rme_walk, scan shift mode (ps, fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Left free rather than held at 1. OpenSTA passes no rising edge through a
# clock gate whose SE is held at 1, which would leave every gated register
# untimed. The paths of scan_en itself are timed against its port budget below.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file views are typical only, so their own delays get 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Port budgets
# The functional split is scaled to the shift period, with 55% outside and
# 60% on the dram_ ports that the top passes straight through.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports -filter "direction == input" {rst_n scan_* miss_* up_* cpl_* merge_* mdone_* cfg_* frame_*}]
set outputs [get_ports -filter "direction == output" {scan_* miss_* up_* cpl_* merge_* stat_*}]
set dram_inputs [get_ports -filter "direction == input" dram_*]
set dram_outputs [get_ports -filter "direction == output" dram_*]

set_input_delay {*}$outside -max 5500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5500 $outputs
set_output_delay {*}$outside -min 0 $outputs

set_input_delay {*}$outside -max 6000 $dram_inputs
set_input_delay {*}$outside -min 0 $dram_inputs
set_output_delay {*}$outside -max 6000 $dram_outputs
set_output_delay {*}$outside -min 0 $dram_outputs
