set here [file dirname [info script]]
source $here/../lib/flow.tcl
source $here/../lib/stage.tcl
source $here/../lib/spare.tcl
source $here/../lib/scan.tcl
source $here/../lib/tree.tcl
source $here/setup.tcl
source $here/clock.tcl
flow::open_stage $::env(FLOW_IN)
flow::hook cts

# NAMES AND PORTS
flow::rename_clashing_nets
flow::buffer_bare_outputs $port_buffer_master

# ROOT GATES
tree::gather $clock_root_gates $clock_entry_port
detailed_placement

# CLOCK TREES
set bank_clocks [tree::detach $bank_master clk]
set branch_heads [tree::trunk $clock_entry_port $clock_root_gates $clock_root_buffer $clock_root_gate_master]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_tree_buffers \
  {*}[flow::tool_args clock_tree_synthesis]
tree::attach $bank_clocks $clock_bank_buffer
flow::save tree

# TREE BALANCE
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
tree::level $branch_heads $clock_delay_buffer
tree::balance $clock_short_port $clock_short $clock_reference $clock_delay_buffer

# PORT BUDGETS
# With the trees built, the port delays count from the mean arrival at the
# registers.
read_sdc $sdc

# TIMING REPAIR
estimate_parasitics -placement
report_clock_skew
repair_timing -setup -setup_margin $setup_margin {*}[flow::tool_args repair_timing]
repair_timing -hold -hold_margin $hold_margin_estimate {*}[flow::tool_args repair_hold]
detailed_placement
check_placement
flow::save $block
spare::hold

estimate_parasitics -placement
report_clock_skew
flow::report_timing $::env(FLOW_OUT)/timing.txt
