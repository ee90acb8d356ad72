# MODE
# Shift mode holds scan_en high.
set_case_analysis 1 [get_ports scan_en]

# CLOCKS
# One tester clock drives both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {clk hclk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

source [file join [file dirname [info script]] mrc_environment.sdc]
source /opt/signoff/sdc.tcl

# PORTS
set inputs [all_inputs -no_clocks]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $inputs
set_input_delay {*}[at_mean_arrival scan_clk] -max 3000 $inputs
set_output_delay {*}[at_mean_arrival scan_clk] -min 0 [all_outputs]
set_output_delay {*}[at_mean_arrival scan_clk] -max 3000 [all_outputs]
