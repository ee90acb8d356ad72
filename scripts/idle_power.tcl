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

# SWITCHING CELLS
# Dynamic power (internal and switching) of every cell that switches in the
# window just read, as a list of name and watts.
proc switching_cells {} {
  with_output_to_variable json { report_power -scene slow -instances [get_cells *] -format json -digits 6 }
  set cells {}
  set count 0
  foreach {- name internal switching} \
      [regexp -all -inline {"name": "([^"]*)",\s*"internal": (\S+),\s*"switching": (\S+),} $json] {
    incr count
    set dynamic [expr {$internal + $switching}]
    if {$dynamic > 0} {
      lappend cells [list [string map {\\ {}} $name] $dynamic]
    }
  }
  if {!$count} {
    error "idle power: report_power gave no cell"
  }
  return $cells
}

# The module of a cell of the RTL hierarchy is its path down to the first
# instance (u_*), so that a lane or a bank adds up under its parent.
proc module_of {name} {
  set path {}
  foreach level [split [string map {\\ {}} $name] .] {
    lappend path $level
    if {[string match u_* $level]} {
      break
    }
  }
  return [join $path .]
}

# Synthesis and the layout name their own cells (logic, buffers, clock gates,
# the clock tree) outside the hierarchy. Such a cell is shared among the
# modules of the named cells and ports that its outputs reach, by count.
proc add {dictionary key value} {
  upvar $dictionary entries
  if {[dict exists $entries $key]} {
    set value [expr {[dict get $entries $key] + $value}]
  }
  dict set entries $key $value
}

proc reached_modules {inst} {
  global reached
  set key [$inst getName]
  if {[info exists reached($key)]} {
    return $reached($key)
  }
  set reached($key) {}
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set next [$load getInst]
      if {[string first . [$next getName]] >= 0} {
        add found [module_of [$next getName]] 1.0
      } else {
        dict for {module weight} [reached_modules $next] {
          add found $module $weight
        }
      }
    }
    if {[llength [$net getBTerms]]} {
      add found "output ports" 1.0
    }
  }
  set sum [tcl::mathop::+ 0.0 {*}[dict values $found]]
  set reached($key) [dict map {module weight} $found { expr {$weight / $sum} }]
  return $reached($key)
}

# Rows of module, own cells that switch, their power, the power shared in and
# the sum, largest first.
proc module_power {cells} {
  set count {}
  set own {}
  set shared {}
  foreach cell $cells {
    lassign $cell name dynamic
    if {[string first . $name] >= 0} {
      add count [module_of $name] 1
      add own [module_of $name] $dynamic
      continue
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "idle power: cell $name of the power report is not in the design"
    }
    set shares [reached_modules $inst]
    if {![dict size $shares]} {
      set shares {"reaches nothing" 1.0}
    }
    dict for {module share} $shares {
      add shared $module [expr {$share * $dynamic}]
    }
  }
  set rows {}
  foreach module [lsort -unique [concat [dict keys $own] [dict keys $shared]]] {
    set row [list $module]
    foreach entries [list $count $own $shared] {
      lappend row [expr {[dict exists $entries $module] ? [dict get $entries $module] : 0}]
    }
    lappend rows [lappend row [expr {[lindex $row 2] + [lindex $row 3]}]]
  }
  return [lsort -real -decreasing -index 4 $rows]
}

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

set limit $::env(CHECK_IDLE_LIMIT)
set out [open $::env(CHECK_REPORT) w]
puts $out "Idle-power ratio at SS"
puts $out "design $design, clocks $::env(CHECK_CLOCKS), parasitics [expr {$::env(CHECK_SPEF) ne {} ? $::env(CHECK_SPEF) : {estimated}}]"
foreach window {idle pass} {
  lassign [window_power $::env(CHECK_VCD_[string toupper $window]) $::env(CHECK_VCD_SCOPE)] report groups
  set group_power($window) $groups
  set power($window) [cell_power $groups 3]
  set leakage($window) [cell_power $groups 2]
  set macro($window) [lindex [dict get $groups Macro] 3]
  puts $out "\n[string toupper $window] WINDOW ($::env(CHECK_WINDOW_[string toupper $window]) ns)\n$report"
  if {$window eq "idle"} {
    set idle_cells [switching_cells]
  }
}

# BY GROUP
puts $out "\nPOWER BY GROUP, mW at SS (dynamic is internal plus switching)"
puts $out [format "%-6s %-16s %10s %10s %10s %10s %10s" window group internal switching dynamic leakage total]
foreach window {idle pass} {
  foreach {label groups} {sequential Sequential combinational Combinational clock Clock
      "standard cells" {Sequential Combinational Clock} "macros, apart" Macro} {
    set sums {0.0 0.0 0.0}
    foreach group $groups {
      set sums [lmap sum $sums value [lrange [dict get $group_power($window) $group] 0 2] { expr {$sum + $value} }]
    }
    lassign $sums internal switching leak
    set dynamic [expr {$internal + $switching}]
    puts $out [format "%-6s %-16s %10s %10s %10s %10s %10s" $window $label [mw $internal] [mw $switching] [mw $dynamic] \
      [mw $leak] [mw [expr {$dynamic + $leak}]]]
  }
}

# CLOCK NETWORK
set clock_idle [lindex [dict get $group_power(idle) Clock] 3]
set clock_pass [lindex [dict get $group_power(pass) Clock] 3]
puts $out ""
puts $out [format "clock network: idle %s mW, %.1f%% of standard-cell power and %.1f%% with the macros; pass %s mW, %.1f%% of standard-cell power" \
  [mw $clock_idle] [expr {100.0 * $clock_idle / $power(idle)}] [expr {100.0 * $clock_idle / ($power(idle) + $macro(idle))}] \
  [mw $clock_pass] [expr {100.0 * $clock_pass / $power(pass)}]]

# WHAT SWITCHES IN IDLE
set dynamic_idle [tcl::mathop::+ 0.0 {*}[lmap cell $idle_cells { lindex $cell 1 }]]
puts $out "\nSWITCHING IN THE IDLE WINDOW, uW of dynamic power by module, the largest 10"
puts $out "[llength $idle_cells] cells switch, [format %.1f [expr {$dynamic_idle * 1e6}]] uW. Cells outside the RTL hierarchy are shared among the modules they reach."
puts $out [format "%-24s %9s %10s %10s %10s %7s" module own_cells own shared total share]
set ranked [module_power $idle_cells]
set rest 0.0
foreach entry [lrange $ranked 10 end] {
  set rest [expr {$rest + [lindex $entry 4]}]
}
foreach entry [lrange $ranked 0 9] {
  lassign $entry module count own shared total
  puts $out [format "%-24s %9d %10.1f %10.1f %10.1f %6.1f%%" $module $count [expr {$own * 1e6}] [expr {$shared * 1e6}] \
    [expr {$total * 1e6}] [expr {100.0 * $total / $dynamic_idle}]]
}
if {[llength $ranked] > 10} {
  puts $out [format "%-24s %9s %10s %10s %10.1f %6.1f%%" "[expr {[llength $ranked] - 10}] others" - - - \
    [expr {$rest * 1e6}] [expr {100.0 * $rest / $dynamic_idle}]]
}

puts $out "\nLargest switching cells in the idle window, uW"
foreach cell [lrange [lsort -real -decreasing -index 1 $idle_cells] 0 9] {
  lassign $cell name dynamic
  puts $out [format "%8.2f  %s" [expr {$dynamic * 1e6}] $name]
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
