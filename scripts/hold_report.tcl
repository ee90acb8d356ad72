set here [file dirname [info script]]
source $here/../flow/lib/flow.tcl
source $here/../flow/mrc/setup.tcl

# DESIGN
flow::start
flow::read_libraries
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# ENDPOINT CLASSES
# A hold buffer is classed by the worst hold path through it: where it ends
# (a bank pin, a scan input, an output) or, at a register's data pin, where
# it starts.
proc endpoint_class {pin} {
  set paths [find_timing_paths -path_delay min -through [get_pins $pin]]
  if {[llength $paths] == 0} {
    return untimed
  }
  set path [lindex $paths 0]
  set end [get_property $path endpoint]
  set start [get_full_name [get_property $path startpoint]]
  if {[get_ports -quiet [get_full_name $end]] ne ""} {
    return output
  }
  set cell [get_cells -of_objects $end]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return sram_input
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return scan_input
  }
  if {[get_ports -quiet $start] ne ""} {
    return [expr {[string match {h*} $start] ? "ahb_input" : "other_input"}]
  }
  return register_data
}

# STAGES
# Lists from the stages before name the buffers that they inserted.
set stage_of {}
foreach pair $::env(HOLD_EARLIER) {
  lassign [split $pair =] stage list
  set file [open $list]
  foreach line [split [read $file] \n] {
    set name [lindex $line 0]
    if {$name ne "" && ![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
  close $file
}

# HOLD BUFFERS
# The repair names its buffers hold<N>.
set out [open $::env(HOLD_OUT) w]
set table {}
set stages {}
foreach inst [[flow::block] getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output "$name/[[$iterm getMTerm] getName]"
    }
  }
  set class [endpoint_class $output]
  set stage $::env(HOLD_STAGE)
  if {[dict exists $stage_of $name]} {
    set stage [dict get $stage_of $name]
  }
  dict incr table "$stage $class"
  dict incr table "total $class"
  dict incr table "$stage total"
  dict incr table "total total"
  if {[lsearch $stages $stage] < 0} {
    lappend stages $stage
  }
  puts $out "$name [[$inst getMaster] getName] $stage $class"
}
close $out

# TABLE
set classes {scan_input sram_input ahb_input other_input register_data output untimed total}
puts [format "%-10s %s" stage [join [lmap class $classes { format %15s $class }] ""]]
foreach stage [concat $stages total] {
  set row [lmap class $classes { format %15d [expr {[dict exists $table "$stage $class"] ? [dict get $table "$stage $class"] : 0}] }]
  puts [format "%-10s %s" $stage [join $row ""]]
}

# SLVT CELLS
# The cells left in the fastest flavor, by the unit where their worst setup
# path ends and by its slack.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(lane\[[0-9]+\]\.u_lane|u_[a-z_]+)} $name unit]} {
    return $unit
  }
  return other
}

set slvt {}
set bins {}
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] == 0} {
    continue
  }
  set paths [find_timing_paths -path_delay max -through $outputs]
  if {[llength $paths] == 0} {
    dict incr slvt "untimed"
    continue
  }
  set path [lindex $paths 0]
  set unit [unit_of [get_full_name [get_property $path endpoint]]]
  set slack [get_property $path slack]
  dict incr slvt $unit
  dict incr bins [expr {$slack < 25 ? "under 25 ps" : ($slack < 50 ? "25 to 50 ps" : "50 ps and over")}]
}
puts "\nSLVT cells by the unit where their worst setup path ends"
foreach unit [lsort [dict keys $slvt]] {
  puts [format "%-24s %6d" $unit [dict get $slvt $unit]]
}
puts "SLVT cells by that path's slack"
foreach bin {"under 25 ps" "25 to 50 ps" "50 ps and over"} {
  puts [format "%-24s %6d" $bin [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]]
}

if {[dict exists $table "total untimed"]} {
  puts "hold: error: [dict get $table {total untimed}] hold buffers lie on no timed hold path"
  exit 1
}
