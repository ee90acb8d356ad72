# MODE
# Functional mode keeps scan shift off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mrc_base.sdc]

# BOUNDED PATHS
# The reset synchronizer and the clock-domain synchronizers take an edge at
# any time, and the scan ports carry nothing in this mode, so none of these
# paths has a hold check.
set_false_path -hold -from [get_ports rst_n]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
