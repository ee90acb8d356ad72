# SPEED GRADE
# MRC_GRADE picks the core clock's period and setup uncertainty. Setup
# uncertainty is 3% of each period, rounded up to the next 0.1 ps.
set grades {mrc {941 28.3} mrc_fast {833 25.0}}
if {![info exists ::env(MRC_GRADE)] || ![dict exists $grades $::env(MRC_GRADE)]} {
  error "MRC_GRADE must name a speed grade: [dict keys $grades]"
}
lassign [dict get $grades $::env(MRC_GRADE)] clk_period clk_setup_uncertainty

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]

set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

source [file join [file dirname [info script]] mrc_environment.sdc]
source /opt/signoff/sdc.tcl

# CAPTURE
set capture_in [get_ports {cap_valid cap_first cap_last cap_data[*]}]
set_input_delay {*}[at_mean_arrival clk] -min 0 $capture_in
set_input_delay {*}[at_mean_arrival clk] -max 380 $capture_in

# SOFT OUTPUT
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports so_ready]
set_input_delay {*}[at_mean_arrival clk] -max 470 [get_ports so_ready]

set soft_out [get_ports {so_valid so_first so_last so_dec[*] so_rel[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0 $soft_out
set_output_delay {*}[at_mean_arrival clk] -max 470 $soft_out

# AHB-LITE
set ahb_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}[at_mean_arrival hclk] -min 0 $ahb_in
set_input_delay {*}[at_mean_arrival hclk] -max 2000 $ahb_in

set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}[at_mean_arrival hclk] -min 0 $ahb_out
set_output_delay {*}[at_mean_arrival hclk] -max 2000 $ahb_out

# SCAN PORTS
# Outside shift the chain ends carry no function, so they have no budget of
# their own. One core period bounds their paths, which keeps their wires short.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $clk_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports {scan_in[*]}]
# Each chain starts among the clk registers. The chains take the clk
# registers first and the hclk registers last, so chains 0 to 6 end on a clk
# register and chain 7 on an hclk register, whichever one placement puts
# last: its output counts from hclk.
set_output_delay {*}[at_mean_arrival clk] 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}[at_mean_arrival hclk] 0 [get_ports {scan_out[7]}]

# CORE RESET
# rst_n is asynchronous and enters through the two-flop reset synchronizer.
# One core period bounds its path there.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports rst_n]

# CROSSINGS
# Every path between clk and hclk ends at a two-flop synchronizer or at a
# payload register that the four-phase handshake holds stable for at least two
# cycles of the sampling clock. One period of the faster clock bounds the skew
# between the bits of a word that crosses, well inside that window.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
