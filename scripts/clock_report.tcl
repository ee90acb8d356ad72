set here [file dirname [info script]]
source $here/../flow/lib/flow.tcl
source $here/../flow/mrc/setup.tcl
source $here/../flow/mrc/clock.tcl

# DESIGN
# The clock tree must be built, so the clocks are always propagated.
flow::read_libraries
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  flow::read_lefs
  read_def $design
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

if {$::env(CHECK_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [format $::env(CHECK_SPEF) $corner]
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# LATENCY
# The rising-edge latency at a clock pin, midway between early and late.
proc latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Clock gates pass the clock on and are no sinks of the tree.
proc sink_kind {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq $::bank_master} {
    return macros
  }
  if {[string match ICG* $master]} {
    return gates
  }
  return registers
}

proc spread {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# PORT REGISTERS
# Registers at the end of a path from a functional input or at the start of
# one to a functional output. The scan ports carry no function here.
proc port_registers {clock} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set clock_pin [get_property $path endpoint_clock_pin]
    if {[get_property $path endpoint_clock] eq $clock && [sink_kind $clock_pin] eq "registers"} {
      dict set pins $clock_pin 1
    }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_property $path startpoint_clock] eq $clock && [get_property $start direction] eq "output"} {
      foreach clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock"] {
        if {[sink_kind $clock_pin] eq "registers"} {
          dict set pins $clock_pin 1
        }
      }
    }
  }
  return [dict keys $pins]
}

# REPORT
set out [open $::env(CHECK_REPORT) w]
puts $out "Clock insertion delay and skew at the port registers, in ps"
puts $out "design $design, parasitics [expr {$::env(CHECK_SPEF) ne {} ? {extracted} : {estimated}}]"
puts $out [format "\n%-6s %-6s %-10s %6s %9s %9s %9s %9s" clock corner sinks count min mean max spread]
set port_rows {}
foreach clock [lsort [lmap object [all_clocks] { get_full_name $object }]] {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
    switch [sink_kind $pin] {
      registers { lappend registers $pin }
      macros { lappend macros $pin }
    }
  }
  set ports [port_registers [get_clocks $clock]]
  foreach corner $corners {
    foreach {kind pins} [list registers $registers macros $macros] {
      set values [lsearch -all -inline -not [lmap pin $pins { latency $pin $corner }] {}]
      if {![llength $values]} {
        continue
      }
      lassign [spread $values] low mean high
      if {$kind eq "registers"} {
        set register_mean $mean
      }
      puts $out [format "%-6s %-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner $kind [llength $values] \
        $low $mean $high [expr {$high - $low}]]
    }

    set worst 0.0
    set worst_pin ""
    foreach pin $ports {
      set value [latency $pin $corner]
      if {$value ne "" && abs($value - $register_mean) >= abs($worst)} {
        set worst [expr {$value - $register_mean}]
        set worst_pin [get_full_name $pin]
      }
    }
    lappend port_rows [format "%-6s %-6s %6d %9.1f  %s" $clock $corner [llength $ports] $worst $worst_pin]
  }
}

puts $out [format "\n%-6s %-6s %6s %9s  %s" clock corner ports farthest register]
puts $out [join $port_rows \n]
puts $out "\nThe last table gives, for the registers on port paths, the one farthest from the mean latency of\nits clock's registers and its offset from that mean."

# ROOT GATES
# The insertion delay of each root gate, and at SS the budget of its enable:
# the required time less the launch register's clock arrival, which is the
# period less the two clocks' difference, the gate's setup and the setup
# uncertainty.
puts $out [format "\n%-20s %-6s %9s" "root gate" corner insertion]
foreach gate $clock_root_gates {
  foreach corner $corners {
    set clock_pin [get_pins $gate/CLK]
    puts $out [format "%-20s %-6s %9.1f" $gate $corner [latency $clock_pin $corner]]
  }
}
puts $out [format "\n%-20s %9s %9s %9s %9s  %s" "root gate" slack launch capture budget "enable launched by"]
foreach gate $clock_root_gates {
  set path [find_timing_paths -to [get_pins $gate/ENA] -path_delay max -group_path_count 1]
  if {![llength $path]} {
    error "clock report: no setup path to $gate/ENA"
  }
  set start [get_property $path startpoint]
  set launch_pin [lindex [get_pins -quiet -of_objects [get_cells -of_objects $start] -filter "is_clock"] 0]
  if {$launch_pin eq ""} {
    error "clock report: the enable of $gate starts at [get_full_name $start], not at a register"
  }
  set launch [latency $launch_pin slow]
  set capture [latency [get_pins $gate/CLK] slow]
  set budget [expr {[get_property $path required] - $launch}]
  puts $out [format "%-20s %9.1f %9.1f %9.1f %9.1f  %s" $gate [get_property $path slack] $launch $capture $budget \
    [get_full_name [get_cells -of_objects $start]]]
}

foreach corner $corners {
  with_output_to_variable text { report_clock_latency -scenes $corner -digits 1 }
  puts $out "\n[string toupper $corner] CORNER\n$text"
}
close $out
puts "clock report: written to $::env(CHECK_REPORT)"
