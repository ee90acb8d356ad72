namespace eval flow {}

# STAGE SET-UP
proc flow::start {} {
  set_thread_count $::env(FLOW_THREADS)
  file mkdir $::env(FLOW_OUT)
}

proc flow::read_lefs {} {
  read_lef -tech $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef -library $lef
  }
}

proc flow::read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::libs($corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# Timing set-up that a database does not keep.
proc flow::read_constraints {} {
  read_sdc $::sdc
  source $::platform/setRC.tcl
  set_dont_use $::dont_use
}

proc flow::open_stage {db} {
  flow::start
  flow::read_libraries
  read_db $db
  flow::read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc flow::save {name {def 0}} {
  write_db $::env(FLOW_OUT)/$name.odb
  if {$def} {
    write_def $::env(FLOW_OUT)/$name.def
  }
}

# Tool-specific additions live outside the flow, in the hooks folder.
proc flow::hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# PINS
# A place is a layer, the pin's centre, its width and height in um, and its
# placement status.
proc flow::place_pin {name place} {
  lassign $place layer x y width height status
  set placed [expr {$status eq "PLACED" ? "-placed_status" : ""}]
  ::place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] {*}$placed
}

# QUERIES
proc flow::block {} {
  return [ord::get_db_block]
}

proc flow::um {value} {
  return [ord::dbu_to_microns $value]
}

proc flow::dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc flow::insts_of {master_name} {
  set found {}
  foreach inst [[flow::block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# REPORTS
proc flow::report_timing {file} {
  with_output_to_variable summary {
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
  }
  with_output_to_variable paths {
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1
  }
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set out [open $file w]
  puts $out "$summary\n$paths\n$limits"
  close $out
  puts $summary
}
