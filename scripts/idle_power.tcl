set here [file dirname [info script]]
source $here/../flow/lib/flow.tcl
source $here/../flow/mrc/setup.tcl

# DESIGN
flow::read_libraries
set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  flow::read_lefs
  read_def $design
}

if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
if {$::env(CHECK_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [format $::env(CHECK_SPEF) $corner]
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# POWER BY WINDOW
# Standard-cell power is the total less the macros and pads, leakage
# included, at the slow corner, which is the corner of every target.
proc window_power {activity scope} {
  read_vcd -scope $scope $activity
  with_output_to_variable report { report_power -scene slow -digits 6 }
  set groups {}
  foreach line [split $report \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
        -> group internal switching leakage total]} {
      dict set groups $group [list $internal $switching $leakage $total]
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group]} {
      error "idle power: report_power gave no line for $group"
    }
  }
  return [list $report $groups]
}

proc cell_power {groups column} {
  set sum 0.0
  foreach group {Sequential Combinational Clock} {
    set sum [expr {$sum + [lindex [dict get $groups $group] $column]}]
  }
  return $sum
}

set limit $::env(CHECK_IDLE_LIMIT)
set out [open $::env(CHECK_REPORT) w]
puts $out "Idle-power ratio at SS"
puts $out "design $design, clocks $::env(CHECK_CLOCKS), parasitics [expr {$::env(CHECK_SPEF) ne {} ? {extracted} : {estimated}}]"
foreach window {idle pass} {
  lassign [window_power $::env(CHECK_VCD_[string toupper $window]) $::env(CHECK_VCD_SCOPE)] report groups
  set power($window) [cell_power $groups 3]
  set leakage($window) [cell_power $groups 2]
  set macro($window) [lindex [dict get $groups Macro] 3]
  puts $out "\n[string toupper $window] WINDOW ($::env(CHECK_WINDOW_[string toupper $window]) ns)\n$report"
}

set ratio [expr {100.0 * $power(idle) / $power(pass)}]
set summary [format "standard cells: idle %.3f mW (leakage %.3f), pass %.3f mW (leakage %.3f), ratio %.1f%% against %g%%" \
  [expr {$power(idle) * 1e3}] [expr {$leakage(idle) * 1e3}] [expr {$power(pass) * 1e3}] [expr {$leakage(pass) * 1e3}] \
  $ratio $limit]
puts $out "\n$summary"
puts $out [format "macros, left out: idle %.3f mW, pass %.3f mW" [expr {$macro(idle) * 1e3}] [expr {$macro(pass) * 1e3}]]
close $out
puts "idle power: $summary"
if {$ratio > $limit} {
  puts "idle power: FAIL"
  exit 1
}
puts "idle power: PASS"
