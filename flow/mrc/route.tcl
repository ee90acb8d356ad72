set here [file dirname [info script]]
source $here/../lib/flow.tcl
source $here/../lib/stage.tcl
source $here/../lib/spare.tcl
source $here/setup.tcl
source $here/clock.tcl
set ::clock_tree_built 1
flow::open_stage $::env(FLOW_IN)
flow::hook route

# GLOBAL ROUTE
# Capacity held back per layer, from the congestion map of the first routes:
# M2 and M3 keep the most in hand for pin access beside the rails' vias.
set layer_adjustments {M2 0.4 M3 0.4 M4 0.2 M5 0.25 M6 0.25 M7 0.25}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_OUT)/congestion.rpt -verbose
estimate_parasitics -global_routing
flow::report_timing $::env(FLOW_OUT)/global_route_timing.txt

# REPAIR ON GLOBAL ROUTES
repair_timing -setup -setup_margin $setup_margin {*}[flow::tool_args repair_timing]
repair_timing -hold -hold_margin $hold_margin_estimate {*}[flow::tool_args repair_hold]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_OUT)/congestion_repaired.rpt
estimate_parasitics -global_routing
flow::report_timing $::env(FLOW_OUT)/repaired_timing.txt
flow::save global_route

# FILL
# Decap and filler go in before detailed routing, so that the router sees
# them; placed after it, decap can break the spacing to wires. A gap takes
# the flavor of its neighbours, so every flavor is offered.
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1 \
  {*}[flow::tool_args detailed_route]
flow::save $block
spare::hold
