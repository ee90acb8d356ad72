set here [file dirname [info script]]
source $here/../lib/flow.tcl
source $here/../lib/stage.tcl
source $here/../lib/spare.tcl
source $here/../lib/vt.tcl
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
# The port budgets count from the register nearest the mean clock arrival
# when the constraints are read, so they are read again on these wires, as
# sign-off reads them. Read before the wires, the scan inputs counted from a
# register whose early clock arrives at FF 9.8 ps after that of the register
# that sign-off takes, and scan_in[3] kept +9.4 ps of hold in shift mode at
# sign-off against the repair's margin.
read_sdc $sdc
flow::report_timing $::env(FLOW_OUT)/before.txt

# THRESHOLD RECOVERY
vt::recover $vt_margin $vt_rounds
flow::report_timing $::env(FLOW_OUT)/recovered.txt

# STATE BEFORE
# Only new and resized cells may move, so every cell is held where it
# stands. Each cell is noted with its size and place, each net with its
# pins. Flavors of a cell share their pin shapes.
proc eco::pins {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

proc eco::shape {inst} {
  set master [[$inst getMaster] getName]
  set parts [vt::flavor $master]
  if {[llength $parts]} {
    set master [lindex $parts 0]
  }
  return [list $master [$inst getLocation] [$inst getOrient]]
}

remove_fillers
set cells {}
set held {}
foreach inst [[flow::block] getInsts] {
  dict set cells [$inst getName] [eco::shape $inst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set nets {}
foreach net [[flow::block] getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [eco::pins $net]
  }
}

# REPAIR
set bank_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $bank_master"] -filter "lib_pin_name == clk"]
set_clock_uncertainty -hold $bank_hold_uncertainty $bank_clock_pins
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin {*}[flow::tool_args repair_timing]
repair_timing -hold -hold_margin $hold_margin {*}[flow::tool_args repair_hold]
detailed_placement
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set changed {}
foreach inst [[flow::block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [eco::shape $inst]} {
    dict set changed $name 1
  }
}

# NETS TO ROUTE AGAIN
# The repair takes the wires off the nets that it changes. A net that still
# has wires loses them here where its pins changed or one of its cells is
# new, resized or moved.
set unwired 0
set stripped 0
foreach net [[flow::block] getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unwired
    continue
  }
  set pins [eco::pins $net]
  set touched [expr {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed [lindex $pin 0]]} {
      set touched 1
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "eco: $unwired nets left without wires by the repair, $stripped more changed nets stripped here"
global_route -end_incremental

# ROUTE
detailed_route -output_drc $::env(FLOW_OUT)/drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1 \
  {*}[flow::tool_args detailed_route]
check_placement
flow::save $block
spare::hold
