namespace eval vt {}

# THRESHOLD RECOVERY
# Timing repair reaches for faster flavors wherever it sizes, also on paths
# that end with slack to spare. Each logic cell and register goes back to
# the slowest flavor (RVT, then LVT) that keeps every path through it at the
# margin. Flavors share a footprint, so no wire is routed again. Cells that
# drive the clock network stay as the tree builder left them.
proc vt::flavor {master} {
  if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
    return [list $base $flavor]
  }
  return {}
}

proc vt::drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc vt::slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc vt::counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[flow::block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} {
      continue
    }
    set parts [vt::flavor [$master getName]]
    if {[llength $parts]} {
      dict incr counts [lindex $parts 1]
    }
  }
  return $counts
}

proc vt::swap {inst master} {
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
}

proc vt::candidates {margin} {
  set candidates {}
  foreach inst [[flow::block] getInsts] {
    set master [$inst getMaster]
    set parts [vt::flavor [$master getName]]
    if {[$master getType] ne "CORE" || [llength $parts] == 0 || [lindex $parts 1] eq "R" || [vt::drives_clock $inst]} {
      continue
    }
    set slack [vt::slack $inst]
    if {$slack ne "" && $slack >= $margin} {
      lappend candidates [list $inst {*}$parts $slack]
    }
  }
  return $candidates
}

# Widest slack first, where a swap seldom fails. Each swapped cell is noted
# with the master it had before the pass.
proc vt::sweep {margin candidates swapped_name} {
  upvar $swapped_name swapped
  set count 0
  foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate inst base flavor
    set slower [expr {$flavor eq "SL" ? {R L} : {R}}]
    foreach to $slower {
      if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_$to]] == 0} {
        continue
      }
      vt::swap $inst ${base}_ASAP7_75t_$to
      set slack [vt::slack $inst]
      if {$slack ne "" && $slack >= $margin} {
        if {![dict exists $swapped [$inst getName]]} {
          dict set swapped [$inst getName] ${base}_ASAP7_75t_$flavor
        }
        incr count
        break
      }
      vt::swap $inst ${base}_ASAP7_75t_$flavor
    }
  }
  return $count
}

# A swap also slows the cells that drive the new one a little. Paths that
# fell under the margin so get their swapped cells back.
proc vt::restore {margin swapped_name} {
  upvar $swapped_name swapped
  set restored 0
  while {1} {
    set paths [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
    set count 0
    foreach path $paths {
      foreach point [get_property $path points] {
        set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {[dict exists $swapped $name]} {
          vt::swap [[flow::block] findInst $name] [dict get $swapped $name]
          dict unset swapped $name
          incr count
        }
      }
    }
    incr restored $count
    if {$count == 0} {
      return $restored
    }
  }
}

# The restore gives back every swapped cell on a failing path, also those
# that did not push it under, and their slack returns. Later rounds try
# again every cell that still has the margin in hand.
proc vt::recover {margin rounds} {
  puts "vt: flavors before: [vt::counts]"
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates [vt::candidates $margin]
    set count [vt::sweep $margin $candidates swapped]
    set restored [vt::restore $margin swapped]
    puts "vt: round $round, [llength $candidates] cells with $margin ps in hand, $count given a slower flavor,\
      $restored given back, flavors after: [vt::counts]"
    if {$count == $restored} {
      break
    }
  }
}
