set here [file dirname [info script]]
source $here/../lib/flow.tcl
source $here/setup.tcl
set ::clock_tree_built 1

# ONE CORNER
# With both corners loaded, the timing model of the fast corner takes the
# slow clock-to-output, so each corner is written in a session of its own.
set corner $::env(VIEWS_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set corners [list $corner]
flow::start
flow::read_libraries
read_db $::env(FLOW_IN)
flow::hook views
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# A driving cell on the inputs would enter every arc of the model and hide
# hold at the top, so the model is timed from copies of the constraints
# without it.
set constraints $::env(FLOW_OUT)/model_constraints_$tag
file mkdir $constraints
foreach file [glob [file dirname $sdc]/*.sdc] {
  set in [open $file]
  set out [open $constraints/[file tail $file] w]
  foreach line [split [read -nonewline $in] \n] {
    if {![string match set_driving_cell* [string trimleft $line]]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
read_sdc $constraints/[file tail $sdc]

# VIEWS
write_timing_model -library_name ${block}_$tag -cell_name $block $::env(FLOW_OUT)/${block}_$tag.lib

# The abstract has no timing, so the slow session alone writes it.
if {$corner eq "slow"} {
  write_abstract_lef $::env(FLOW_OUT)/$block.lef
}
