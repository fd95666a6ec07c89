# rme, scan shift mode (ps, fF)

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clk_lite
# The divider keeps running while scan_en is high, so the clk_lite chain
# shifts at half the rate of clk.
create_generated_clock -name clk_lite -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_lite_clock.u_gate.u_cell/GCLK]
set_clock_uncertainty -setup 30 [get_clocks clk_lite]
set_clock_uncertainty -hold 8 [get_clocks clk_lite]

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

# Port budgets
# Every port gets 2 ns outside. The AXI4-Lite ports and the ends of chain 7
# count on clk_lite, the rest on clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival clk_lite]

set lite_inputs [get_ports -filter "direction == input" {ctl_* scan_in[7]}]
set lite_outputs [get_ports -filter "direction == output" {ctl_* scan_out[7]}]
set core_inputs [get_ports -filter "direction == input" {host_* media_* dram_* rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {host_* media_* dram_* lite_phase scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$lite -max 2000 $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max 2000 $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs
