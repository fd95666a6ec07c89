# rme, functional mode (ps, fF)

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clk_lite
# The divider's clock gate passes every other rising edge of clk, so clk_lite
# rises with clk, stays high for half a core period and repeats every 2 ns.
create_generated_clock -name clk_lite -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_lite_clock.u_gate.u_cell/GCLK]
set_clock_uncertainty -setup 30 [get_clocks clk_lite]
set_clock_uncertainty -hold 8 [get_clocks clk_lite]

# Scan enable
# Held low here. The flow sets RME_SCAN_FREE and leaves scan_en free, so that
# placement and repair also see the shift paths through the scan inputs.
# scan_en itself changes only between shift and capture, at the tester's
# pace, so the flow does not hold its fan-out tree to the core period.
if {![info exists ::env(RME_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -from [get_ports scan_en]
}

# Scan links into the partitions
# Each partition's scan_in is driven by the head register of its chain, and
# reaches only the scan input of the partition's first flop, which takes it
# while scan_en is high. In this mode scan_en is held low, by the case
# analysis above and by the testbench, which checks that scan_en stays low
# through every functional run. The partitions' timing models give scan_in a
# setup arc with no condition on scan_en, so the case analysis cannot cut
# these paths and they are cut here. The shift mode times them. The other
# end of each partition's chain, its scan_out, reaches the tail register
# only through the select that scan_en holds, so the case analysis cuts it.
set_false_path -through [get_pins {u_bank0/scan_in u_bank1/scan_in u_bank2/scan_in u_bank3/scan_in u_walk/scan_in}]

# Drivers and loads
# The hand-off timing views are written with RME_ABSTRACT set and no driver,
# because write_timing_model would add the driver's delay to every arc.
if {![info exists ::env(RME_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
# Each budget is the outside share, counted from the mean clock arrival at
# the top's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival clk_lite]

# West: host link controller
set host_inputs [get_ports -filter "direction == input" host_req_*]
set_input_delay {*}$core -max 450 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 450 [get_ports host_req_ready]
set_output_delay {*}$core -min 0 [get_ports host_req_ready]

# East: media front end
set media_inputs [get_ports -filter "direction == input" media_*]
set media_outputs [get_ports -filter "direction == output" media_*]
set_input_delay {*}$core -max 400 $media_inputs
set_input_delay {*}$core -min 0 $media_inputs
set_output_delay {*}$core -max 400 $media_outputs
set_output_delay {*}$core -min 0 $media_outputs

# North: AXI4 to device DRAM
# These ports run straight to the walk engine's own dram_ ports, with only the
# port buffers and the short feed from the north edge on the top's side.
set dram_inputs [get_ports -filter "direction == input" dram_*]
set dram_outputs [get_ports -filter "direction == output" dram_*]
set_input_delay {*}$core -max 550 $dram_inputs
set_input_delay {*}$core -min 0 $dram_inputs
set_output_delay {*}$core -max 550 $dram_outputs
set_output_delay {*}$core -min 0 $dram_outputs

# North: AXI4-Lite control on clk_lite
set control_inputs [get_ports -filter "direction == input" ctl_*]
set control_outputs [get_ports -filter "direction == output" ctl_*]
set_input_delay {*}$lite -max 1000 $control_inputs
set_input_delay {*}$lite -min 0 $control_inputs
set_output_delay {*}$lite -max 1000 $control_outputs
set_output_delay {*}$lite -min 0 $control_outputs

# South: reset, clock phase and scan
# Chain 7 holds the clk_lite registers, so its ends count on clk_lite.
set south_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set south_outputs [get_ports {lite_phase scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 450 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 450 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs
set_input_delay {*}$lite -max 450 [get_ports {scan_in[7]}]
set_input_delay {*}$lite -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$lite -max 450 [get_ports {scan_out[7]}]
set_output_delay {*}$lite -min 0 [get_ports {scan_out[7]}]
