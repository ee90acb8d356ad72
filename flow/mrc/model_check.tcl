set here [file dirname [info script]]
source $here/../lib/flow.tcl
source $here/setup.tcl

set corner $::env(VIEWS_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set corners [list $corner]
set side $::env(MODEL_CHECK_SIDE)
set flat_file $::env(FLOW_OUT)/model_flat_$tag.tsv
set constraints $::env(FLOW_OUT)/model_constraints_$tag

# PORT FIGURES
# Every figure is in ps from the clock edge at the block's clock port: the
# setup and hold time of an input, the latest and earliest clock-to-output
# of an output. The flat design and the model in its empty top go through
# the same procedures.
proc path_ends {port direction delay} {
  set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
  return [find_timing_paths $from_to $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
}

# A max delay that ignores clock latency leaves the capture latency out of
# its path. The model counts it, so the arrival at the capturing clock pin
# stands in for it here.
proc capture_latency {end delay} {
  if {![$end is_path_delay]} {
    return [expr {[$end target_clk_delay] * 1e12}]
  }
  set pin [get_property $end endpoint_clock_pin]
  if {$pin eq ""} {
    error "[get_full_name [get_property $end endpoint]]: a max delay with no capturing clock pin"
  }
  return [get_property $pin [expr {$delay eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]]
}

proc worst {old value pick} {
  return [expr {$old eq "-" ? $value : [tcl::mathfunc::$pick $old $value]}]
}

proc input_figures {port} {
  set figures [dict create setup - hold -]
  set clocks {}
  foreach {delay check} {max setup min hold} {
    foreach end [path_ends $port input $delay] {
      set start [lindex [get_property $end points] 0]
      set path [expr {[$end data_arrival_time] * 1e12 - [get_property $start arrival]}]
      set margin [expr {[$end margin] * 1e12}]
      set latency [capture_latency $end $delay]
      set value [expr {$check eq "setup" ? $path + $margin - $latency : $latency + $margin - $path}]
      dict set figures $check [worst [dict get $figures $check] $value max]
      lappend clocks [get_name [get_property $end endpoint_clock]]
    }
  }
  dict set figures clock [expr {[llength $clocks] ? [join [lsort -unique $clocks] ,] : "-"}]
  return $figures
}

# Arrivals at the port are taken whole, since a path may leave the launch
# latency out under a max delay.
proc output_figures {port} {
  set ends [path_ends $port output max]
  if {![llength $ends]} {
    return [dict create clock - late - early -]
  }
  set clocks [lsort -unique [lmap end $ends { get_name [get_property $end startpoint_clock] }]]
  set late [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
  set early [expr {min([get_property $port arrival_min_rise], [get_property $port arrival_min_fall])}]
  return [dict create clock [join $clocks ,] late $late early $early]
}

proc port_figures {skip} {
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skip} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set figures [dict merge {late - early -} [input_figures $port]]
    } else {
      set figures [dict merge {setup - hold -} [output_figures $port]]
    }
    dict set found $name [dict merge $figures [dict create direction $direction]]
  }
  return $found
}

# FLAT
# The final database with the flow's parasitics and the constraint copies
# that the model was written from.
if {$side eq "flat"} {
  set ::clock_tree_built 1
  flow::start
  flow::read_libraries
  read_db $::env(FLOW_IN)
  read_spef $::env(VIEWS_SPEF)
  read_sdc $constraints/[file tail $sdc]
  set_cmd_units -time ps

  set skip {}
  foreach term [[flow::block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend skip [$term getName]
    }
  }
  set out [open $flat_file w]
  foreach clock [all_clocks] {
    set source [get_full_name [lindex [get_property $clock sources] 0]]
    lappend skip $source
    puts $out [join [list clock [get_name $clock] [get_property $clock period] $source] \t]
  }
  dict for {name figures} [port_figures $skip] {
    set fields [lmap key {direction clock setup hold late early} {
      set value [dict get $figures $key]
      expr {[string is double -strict $value] ? [format %.3f $value] : $value}
    }]
    puts $out [join [list port $name {*}$fields] \t]
  }
  close $out
  puts "model_check: $tag: flat figures in $flat_file"
  exit
}

# MODEL IN AN EMPTY TOP
# The top holds one instance of the model, each pin on a port of its own
# name, and reads the abstract too, so that a pin missing there fails.
set model_lib $::env(FLOW_OUT)/${block}_$tag.lib
set model_lef $::env(FLOW_OUT)/$block.lef
set top ${block}_model_check

set clocks {}
set ports {}
set in [open $flat_file]
foreach line [split [read -nonewline $in] \n] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    clock { dict set clocks [lindex $fields 1] [lrange $fields 2 3] }
    port { dict set ports [lindex $fields 1] [lrange $fields 2 end] }
    default { error "$flat_file: unparsed line '$line'" }
  }
}
close $in
if {![dict size $clocks] || ![dict size $ports]} {
  error "$flat_file: no clocks or no ports"
}
set clock_ports [lmap {name value} $clocks { lindex $value 1 }]

flow::start
read_lef -tech $tech_lef
read_lef -library $model_lef
read_liberty $model_lib
set_cmd_units -time ps

set master [[ord::get_db] findMaster $block]
if {$master eq "NULL"} {
  error "$model_lef: no macro $block"
}
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$term getName]
  }
}
set block_pins [concat [dict keys $ports] $clock_ports]
foreach pin $block_pins {
  if {$pin ni $lef_pins} { error "$model_lef: port $pin of the block has no pin in the abstract" }
}
foreach pin $lef_pins {
  if {$pin ni $block_pins} { error "$model_lef: pin $pin is no port of the block" }
}
set lib_pins [lmap pin [get_lib_pins ${block}_$tag/$block/*] { get_name $pin }]
foreach pin $block_pins {
  if {$pin ni $lib_pins} { error "$model_lib: port $pin of the block has no pin in the model" }
}
foreach pin $lib_pins {
  if {$pin ni $block_pins} { error "$model_lib: pin $pin is no port of the block" }
}

# Buses are declared whole, as the model has them.
set widths {}
set directions {}
foreach pin $block_pins {
  set direction [expr {$pin in $clock_ports ? "input" : [lindex [dict get $ports $pin] 0]}]
  set base $pin
  set bit -1
  regexp {^(.+)\[(\d+)\]$} $pin -> base bit
  dict set widths $base [expr {[dict exists $widths $base] ? max($bit, [dict get $widths $base]) : $bit}]
  dict set directions $base $direction
}
set netlist $::env(FLOW_OUT)/model_check_$tag.v
set out [open $netlist w]
puts $out "module $top ([join [dict keys $widths] {, }]);"
dict for {base high} $widths {
  puts $out "  [dict get $directions $base] [expr {$high < 0 ? "" : "\[$high:0\] "}]$base;"
}
puts $out "  $block u_model ([join [lmap base [dict keys $widths] { string cat . $base ( $base ) }] {, }]);"
puts $out "endmodule"
close $out
read_verilog $netlist
link_design $top

# TOP CONSTRAINTS
# The same copies as flat. The clocks must be propagated: as ideal clocks
# they would reach the model's pins early by its inner clock latency. The
# pins sit on the ports with no wire, so an input's check arc is its figure.
set ::clock_tree_built 1
read_sdc $constraints/[file tail $sdc]
set model [port_figures $clock_ports]

# Every pin of the model with a figure on neither side must have no arc.
set model_arcs {}
foreach edge [get_timing_edges -of_objects [get_cells u_model]] {
  foreach end {from_pin to_pin} {
    lappend model_arcs [get_name [get_property $edge $end]]
  }
}

# COMPARISON
# Each group is named by direction and port pattern; the first match wins.
set groups {
  input  cap_*      "capture inputs"
  input  so_ready   "soft-output ready"
  output so_*       "soft outputs"
  output hrdata*    "AHB read data"
  output h*         "AHB response"
  input  h*         "AHB inputs"
  input  rst_n      "core reset"
  input  scan_en    "scan enable"
  input  scan_in*   "scan inputs"
  output scan_out*  "scan outputs"
}
set checks {input {setup hold} output {late early}}

set members {}
set untimed {}
dict for {name fields} $ports {
  lassign $fields direction flat_clock
  set flat [dict create setup [lindex $fields 2] hold [lindex $fields 3] late [lindex $fields 4] early [lindex $fields 5]]
  set group ""
  foreach {group_direction pattern label} $groups {
    if {$group_direction eq $direction && [string match $pattern $name]} {
      set group $label
      break
    }
  }
  if {$group eq ""} {
    error "port $name is in no group of the comparison"
  }
  set timed 0
  foreach check [dict get $checks $direction] {
    set flat_value [dict get $flat $check]
    set model_value [dict get $model $name $check]
    if {$flat_value eq "-" && $model_value eq "-"} continue
    if {$flat_value eq "-"} {
      error "$name: the model has a $check arc, and flat timing has no $check path to compare it with"
    }
    if {$model_value eq "-"} {
      error "$name: flat timing has a $check path, and the model has no arc for it"
    }
    if {$flat_clock ne [dict get $model $name clock]} {
      error "$name: flat timing is on $flat_clock, the model on [dict get $model $name clock]"
    }
    dict lappend members $group [list $name $check $flat_clock $model_value $flat_value]
    set timed 1
  }
  if {!$timed} {
    if {$name in $model_arcs} {
      error "$name: the model has an arc, and flat timing has no path to compare it with"
    }
    lappend untimed $name
  }
}

# REPORT
set report $::env(FLOW_OUT)/model_compare_$tag.txt
set out [open $report w]
puts $out "Timing model against flat timing at $tag"
puts $out "model $model_lib in an empty top, with the abstract $model_lef"
puts $out "flat $::env(FLOW_IN) with $::env(VIEWS_SPEF)"
puts $out "constraints $constraints/[file tail $sdc] on both"
puts $out ""
puts $out "Times are in ps from the clock edge at the block's clock port, with no"
puts $out "slew at the inputs. Setup and hold are the inputs' check times, late and"
puts $out "early the outputs' clock-to-output. The worst of a group is its largest"
puts $out "figure, or its smallest for early. A difference is model minus flat, and"
puts $out "is pessimistic where positive, or for early where negative. The last"
puts $out "column is the port with the largest difference in the group."
puts $out ""
set row "%-18s %5s %-8s %-6s %9s %9s %8s %9s  %s"
puts $out [format $row Group Ports Clock Check Model Flat Diff Largest Port]
foreach {direction pattern label} $groups {
  if {![dict exists $members $label]} continue
  foreach check [dict get $checks $direction] {
    set items [lsearch -all -inline -index 1 [dict get $members $label] $check]
    if {![llength $items]} continue
    set pick [expr {$check eq "early" ? "min" : "max"}]
    set model_worst [tcl::mathfunc::$pick {*}[lmap item $items { lindex $item 3 }]]
    set flat_worst [tcl::mathfunc::$pick {*}[lmap item $items { lindex $item 4 }]]
    set ranked [lsort -real -decreasing -index 0 [lmap item $items {
      lassign $item name - - model_value flat_value
      list [expr {abs($model_value - $flat_value)}] [expr {$model_value - $flat_value}] $name
    }]]
    lassign [lindex $ranked 0] - largest largest_port
    set clock_names [join [lsort -unique [lmap item $items { lindex $item 2 }]] ,]
    puts $out [format $row $label [llength $items] $clock_names $check [format %.2f $model_worst] \
      [format %.2f $flat_worst] [format %.2f [expr {$model_worst - $flat_worst}]] [format %.2f $largest] $largest_port]
  }
}
puts $out ""
puts $out "No arc in the model and no path flat: [expr {[llength $untimed] ? [join $untimed {, }] : "none"}]"
close $out
puts "model_check: $tag: [dict size $ports] ports compared in $report"
