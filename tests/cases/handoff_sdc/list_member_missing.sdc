###############################################################################
# Created by write_sdc
###############################################################################
current_design rme_bank
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 1000.0000 [get_ports {clk}]
set_clock_uncertainty -setup 30.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {lk_line[0]}]
set_input_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {lk_line[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {rs_alloc}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {rs_alloc}]
set_case_analysis 0 [get_ports {scan_en}]
set_false_path\
    -through [list [get_pins {u_bank0/scan_in}]\
           [get_pins {u_walk/scan_in}]]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
###############################################################################
# Design Rules
###############################################################################
