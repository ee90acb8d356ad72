namespace eval spare {}

# GRID
# The grid spans the registers as global placement left them. Each node
# takes one set: a tie cell and one cell of each type in a row, the inputs on
# the tie and the outputs open.
# The nodes sit on every other corner of a mesh of at most the pitch, in a
# checkerboard. Every point of a mesh cell then lies within the pitch of one
# of its two node corners, as the wire runs, with half the sets of one node
# per cell.
proc spare::registers {} {
  set found {}
  foreach inst [[flow::block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] \
        && ![spare::is_spare $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc spare::is_spare {inst} {
  return [string match $::spare_prefix* [$inst getName]]
}

proc spare::register_box {} {
  set xs {}
  set ys {}
  foreach inst [spare::registers] {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc spare::insert {} {
  set block [flow::block]
  set db [ord::get_db]
  set pitch [flow::dbu $::spare_pitch]
  lassign [spare::register_box] x0 y0 x1 y1
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $pitch)))}]
  set rows [expr {max(1, int(ceil(double($y1 - $y0) / $pitch)))}]
  set step_x [expr {double($x1 - $x0) / $columns}]
  set step_y [expr {double($y1 - $y0) / $rows}]

  set width 0
  foreach master [concat $::spare_tie_master [dict values $::spare_types]] {
    incr width [[$db findMaster $master] getWidth]
  }
  set count 0
  for {set row 0} {$row <= $rows} {incr row} {
    for {set column [expr {$row % 2}]} {$column <= $columns} {incr column 2} {
      set x [expr {round($x0 + $column * $step_x - $width / 2)}]
      set y [expr {round($y0 + $row * $step_y)}]
      set name ${::spare_prefix}${column}_$row
      set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] ${name}_tie]
      set low [odb::dbNet_create $block ${name}_low]
      [$tie findITerm L] connect $low
      set cells [list $tie]
      dict for {type master} $::spare_types {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$type]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $low
          }
        }
        lappend cells $inst
      }
      foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        incr count
      }
    }
  }
  global_connect
  puts "spare: [expr {$count / ([dict size $::spare_types] + 1)}] sets on a checkerboard of $columns x $rows cells\
    of [flow::um [expr {round($step_x)}]] x [flow::um [expr {round($step_y)}]] um, $count cells"
}

# HOLD
# After legalization no later stage may move, resize or remove a spare.
# Combinational cells and ties are dont_touch; a dont_touch flop would stop
# the tree builder, so the flops are only fixed in place.
proc spare::fix {} {
  foreach inst [spare::cells] {
    $inst setPlacementStatus FIRM
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[flow::block] getNets] {
    if {[string match $::spare_prefix* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

proc spare::cells {} {
  set found {}
  foreach inst [[flow::block] getInsts] {
    if {[spare::is_spare $inst]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

proc spare::state {} {
  set lines {}
  foreach inst [spare::cells] {
    lassign [$inst getLocation] x y
    set pins [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      list [[$iterm getMTerm] getName] [$net getName]
    }]
    lappend lines [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
      [$inst getPlacementStatus] [lsort $pins]]
  }
  return $lines
}

proc spare::write {file} {
  set out [open $file w]
  puts $out [join [spare::state] \n]
  close $out
}

# Each stage compares the spares with the record of the stage before and
# writes its own.
proc spare::hold {} {
  set before [file join [file dirname $::env(FLOW_IN)] spares.txt]
  set in [open $before]
  set expected [split [string trim [read $in]] \n]
  close $in
  set found [spare::state]
  set faults 0
  foreach line $expected {
    set name [lindex $line 0]
    set match [lsearch -exact -index 0 -inline $found $name]
    if {$match eq ""} {
      puts "spare: $name removed"
      incr faults
    } elseif {$match ne $line} {
      puts "spare: $name changed from {$line} to {$match}"
      incr faults
    }
  }
  if {[llength $found] != [llength $expected]} {
    puts "spare: [llength $found] spare cells, [llength $expected] before"
    incr faults
  }
  if {$faults || [llength $expected] == 0} {
    error "spare: the spares of $before are not held ($faults faults)"
  }
  spare::write $::env(FLOW_OUT)/spares.txt
  puts "spare: [llength $found] spare cells held"
}

# REACH
# Every register must have a spare of each type within the reach, counted
# as the wire runs, from cell origin to cell origin.
proc spare::report {file} {
  set by_type {}
  foreach inst [spare::cells] {
    set type [lindex [split [$inst getName] _] end]
    dict lappend by_type $type [$inst getLocation]
  }
  set worst 0
  set worst_register ""
  foreach inst [spare::registers] {
    lassign [$inst getLocation] x y
    dict for {type places} $by_type {
      set nearest ""
      foreach place $places {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_register "[$inst getName] ($type)"
      }
    }
  }
  set area 0.0
  set logic_area 0.0
  foreach inst [[flow::block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
      continue
    }
    set cell_area [expr {[flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    if {[spare::is_spare $inst]} {
      set area [expr {$area + $cell_area}]
    } else {
      set logic_area [expr {$logic_area + $cell_area}]
    }
  }
  set out [open $file w]
  dict for {type places} $by_type {
    puts $out [format "%-8s %4d" $type [llength $places]]
  }
  puts $out [format "registers %d, farthest spare %.1f um (%s), reach %.1f um" \
    [llength [spare::registers]] [flow::um $worst] $worst_register $::spare_reach]
  puts $out [format "spare area %.2f um2, %.2f%% of %.1f um2 of logic cells" \
    $area [expr {100.0 * $area / $logic_area}] $logic_area]
  close $out
  set in [open $file]
  puts [read $in]
  close $in
  if {[flow::um $worst] > $::spare_reach} {
    error "spare: $worst_register has no spare within $::spare_reach um"
  }
  if {$area > 0.01 * $logic_area} {
    error "spare: spares take more than 1% of the logic cells' area"
  }
}
