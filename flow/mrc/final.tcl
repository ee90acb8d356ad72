set here [file dirname [info script]]
source $here/../lib/flow.tcl
source $here/../lib/stage.tcl
source $here/../lib/spare.tcl
source $here/setup.tcl
source $here/clock.tcl
set ::clock_tree_built 1
flow::open_stage $::env(FLOW_IN)
flow::hook final

# CHECKS
check_placement
check_antennas
# The database and the DEF are written before extraction, which drops the
# router's patches.
flow::save $block 1
write_verilog $::env(FLOW_OUT)/$block.v
spare::hold
spare::report $::env(FLOW_OUT)/spares_reach.txt

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/$block.spef
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_OUT)/$block.spef
}
# Port budgets follow the mean clock arrival on the extracted wires.
read_sdc $sdc
flow::report_timing $::env(FLOW_OUT)/timing.txt
with_output_to_variable clocks {
  report_clock_skew
  report_clock_min_period
}
with_output_to_variable area { report_design_area }
set out [open $::env(FLOW_OUT)/summary.txt w]
puts $out "$clocks\n$area"
close $out
puts "$clocks\n$area"
