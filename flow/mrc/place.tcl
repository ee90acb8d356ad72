set here [file dirname [info script]]
source $here/../lib/flow.tcl
source $here/../lib/scan.tcl
source $here/../lib/spare.tcl
source $here/setup.tcl
flow::open_stage $::env(FLOW_IN)
flow::hook place

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding
flow::save global

# SCAN CHAINS
source $here/pin_positions.tcl
scan::insert
scan::buffer_tree scan_en $scan_buffer_master $scan_enable_fanout
flow::save stitched

# SPARE CELLS
spare::insert

# PORT BUFFERS
# Synthesis buffers the outputs only.
buffer_ports -inputs -buffer_cell $port_buffer_master

# LEGALIZATION
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
spare::fix
flow::save legal

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
flow::save $block 1
write_verilog $::env(FLOW_OUT)/$block.v
spare::write $::env(FLOW_OUT)/spares.txt
spare::report $::env(FLOW_OUT)/spares_reach.txt

estimate_parasitics -placement
flow::report_timing $::env(FLOW_OUT)/timing.txt
