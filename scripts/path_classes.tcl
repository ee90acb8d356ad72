set here [file dirname [info script]]
source $here/../flow/lib/flow.tcl
source $here/../flow/mrc/setup.tcl

# CLASSES
# The first rule that matches a path's start or end register names its class.
# Names are those of the flat netlist, with the bus indices left in.
set classes {
  root_gate_enable   end   {^u_gate_}
  ports              start {^port:}
  ports              end   {^port:}
  acs                end   {^u_sova\.g_state\[\d+\]\.u_acs\.(path_metric|winner|candidate)}
  exchange           end   {^u_sova\.u_exchange\.}
  acs_differences    end   {^u_sova\.g_state\[\d+\]\.u_acs\.}
  branch_metrics     end   {^u_sova\.u_branch\.}
  timing_loop        end   {^lane\[\d+\]\.u_lane\.(u_window\.|integral|correction|cross_|token|error_held)}
  gain_loop          end   {^lane\[\d+\]\.u_lane\.(gain|amplitude_held|scaled|z\d_held|v\d)}
  interpolator       end   {^lane\[\d+\]\.u_lane\.u_interpolator\.}
  crossbar_gather    end   {^u_crossbar\.gather\[}
  bank_read          start {^u_crossbar\.bank\[\d+\]\.(u_bank|read_|access_)}
  bank_request       end   {^u_crossbar\.bank\[\d+\]\.}
  lane_fetch         end   {^lane\[\d+\]\.u_lane\.u_fetch\.}
  equalizer          end   {^u_equalizer\.}
  output             end   {^u_output\.}
  control            end   {^(u_control|u_capture|u_cdc|u_ahb_slave)\.}
}

proc path_class {start end} {
  foreach {class side pattern} $::classes {
    set name [expr {$side eq "start" ? $start : $end}]
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return other
}

# A register's name without the cell suffix that synthesis appends.
proc endpoint_name {pin} {
  if {[get_property $pin is_port]} {
    return "port:[get_full_name $pin]"
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  regsub {\$_[A-Za-z0-9_]+$} $cell {} cell
  regsub {\$\S*$} $cell {} cell
  return $cell
}

# SIGN-OFF SLACK
# Given PATH_CLASSES_SIGNOFF, the slack table of a sign-off run's timing
# session, the worst setup path to each endpoint comes from there instead.
proc pin_register {pin} {
  if {[string first / $pin] < 0} {
    return "port:$pin"
  }
  set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
  regsub {\$\S*$} $cell {} cell
  return $cell
}

proc signoff_members {table below} {
  set in [open $table]
  set count 0
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} {
      continue
    }
    lassign $fields - - kind - slack end start
    set slack [expr {$slack * 1000.0}]
    if {$slack >= $below} {
      continue
    }
    lappend found [list $slack [pin_register $start] [pin_register $end]]
    incr count
  }
  close $in
  if {!$count} {
    error "path classes: no setup slack below $below ps in $table"
  }
  return [lsort -real -index 0 $found]
}

# FLOW SLACK
# Otherwise the stage's database is timed here. Parasitics come before the
# constraints, because the port budgets count from the mean clock arrival as
# the constraints are read.
proc flow_members {below} {
  set ::corners slow
  flow::read_libraries
  read_db $::env(CHECK_DESIGN)
  source $::platform/setRC.tcl
  if {$::env(CHECK_SPEF) ne ""} {
    set ::parasitics [format $::env(CHECK_SPEF) SS]
    read_spef $::parasitics
  } else {
    estimate_parasitics -placement
    set ::parasitics "estimated from the placement"
  }
  if {$::env(CHECK_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(CHECK_SDC)
  if {$::env(CHECK_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max $below]
  if {![llength $paths]} {
    error "path classes: no path below $below ps"
  }
  return [lmap path $paths {
    list [get_property $path slack] [endpoint_name [get_property $path startpoint]] \
      [endpoint_name [get_property $path endpoint]]
  }]
}

# REPORT
# Slack is in the library time unit (ps).
set below $::env(PATH_CLASSES_BELOW)
if {[info exists ::env(PATH_CLASSES_SIGNOFF)] && $::env(PATH_CLASSES_SIGNOFF) ne ""} {
  set worst [signoff_members $::env(PATH_CLASSES_SIGNOFF) $below]
  set source "sign-off slack table $::env(PATH_CLASSES_SIGNOFF)"
} else {
  set worst [flow_members $below]
  set source "design $::env(CHECK_DESIGN), clocks $::env(CHECK_CLOCKS), parasitics $::parasitics"
}

set out [open $::env(CHECK_REPORT) w]
puts $out "Worst path to each endpoint at SS below $below ps of setup slack, by class"
puts $out "$source, grade $::env(MRC_GRADE)"
puts $out ""
foreach member $worst {
  lassign $member slack start end
  lappend members([path_class $start $end]) $member
}

puts $out [format "%-18s %9s %9s %9s  %s" class endpoints negative worst_ps "worst path"]
set order {}
foreach class [array names members] {
  lappend order [list $class [lindex $members($class) 0 0]]
}
foreach entry [lsort -real -index 1 $order] {
  set class [lindex $entry 0]
  set negative [llength [lsearch -all -inline -regexp [lmap m $members($class) { lindex $m 0 }] {^-}]]
  lassign [lindex $members($class) 0] slack start end
  puts $out [format "%-18s %9d %9d %9.1f  %s -> %s" $class [llength $members($class)] $negative $slack $start $end]
}

puts $out ""
foreach entry [lsort -real -index 1 $order] {
  set class [lindex $entry 0]
  puts $out "$class"
  foreach member [lrange $members($class) 0 4] {
    lassign $member slack start end
    puts $out [format "  %8.1f  %s -> %s" $slack $start $end]
  }
}
close $out
puts "path classes: [llength $worst] endpoints below $below ps in $::env(CHECK_REPORT)"
