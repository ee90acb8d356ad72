set here [file dirname [info script]]
source $here/../lib/flow.tcl
source $here/../lib/stage.tcl
source $here/setup.tcl
source $here/clock.tcl
set ::clock_tree_built 1
flow::open_stage $::env(FLOW_IN)
flow::hook eco
namespace eval eco {}

# PARASITICS
# The repair reads the wires as sign-off extracted them, where a sign-off run
# has left its files; otherwise as the flow extracts them.
if {[info exists ::env(ECO_PARASITICS)]} {
  foreach {corner name} {slow SS fast FF} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(FLOW_OUT)/before.spef
  foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_OUT)/before.spef
  }
}
flow::report_timing $::env(FLOW_OUT)/before.txt

# STATE BEFORE
# Only new and resized cells may move, so every cell is noted with its master
# and place, and held where it stands. Each net is noted with its pins.
proc eco::pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

remove_fillers
set cells {}
foreach inst [[flow::block] getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set nets {}
foreach net [[flow::block] getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [eco::pins $net]
  }
}

# REPAIR
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}[flow::tool_args repair_timing]
repair_timing -hold -hold_margin $hold_margin {*}[flow::tool_args repair_timing]
detailed_placement
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect

# CHANGED NETS
# A net loses its wires and is routed again where its pins changed or one of
# its cells is new, resized or moved.
set moved {}
foreach inst [[flow::block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![dict exists $cells $name] || [dict get $cells $name] ne \
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [[flow::block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set pins [eco::pins $net]
  set touched [expr {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved [lindex $pin 0]]} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

# ROUTE
detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1 \
  {*}[flow::tool_args detailed_route]
check_placement
flow::save $block
