namespace eval tree {}

# BANK CLOCK PINS
# The tree builder would give the banks a tree of their own, clocked well
# before the registers that talk to them. Their clock pins leave the tree
# while it is built and join its leaves after.
proc tree::detach {master pin} {
  set detached {}
  foreach inst [flow::insts_of $master] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend detached [list $iterm $net]
    $iterm disconnect
  }
  return $detached
}

proc tree::is_repeater {inst} {
  return [string match -nocase {*BUF*} [[$inst getMaster] getName]]
}

# Nets of the tree below a net that drive something other than tree buffers.
proc tree::leaves {net} {
  set leaves {}
  set ends 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree::is_repeater $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[tree::leaves [$out getNet]]
        }
      }
    } else {
      incr ends
    }
  }
  if {$ends} {
    lappend leaves $net
  }
  return $leaves
}

proc tree::center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each pin joins the leaf net of its old tree whose driver is nearest. The
# tree builder sized that driver for registers alone, so it takes the given
# strong buffer for the bank's pin.
proc tree::attach {detached strong} {
  set master [[ord::get_db] findMaster $strong]
  foreach pair $detached {
    lassign $pair iterm net
    lassign [tree::center $iterm] x y
    set best ""
    foreach leaf [tree::leaves $net] {
      set driver [scan::driver $leaf]
      lassign [tree::center $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm connect $best
    set driver [[scan::driver $best] getInst]
    set was [[$driver getMaster] getName]
    if {$was ne $strong} {
      $driver swapMaster $master
    }
    puts [format "tree: %s on %s, %.1f um from its driver %s (was %s)" [[$iterm getInst] getName] \
      [$best getName] [flow::um $best_distance] $strong $was]
  }
}

# ROOT GATES
# Gates move next to a port, side by side along the core's foot.
proc tree::gather {names port} {
  set bterm [[flow::block] findBTerm $port]
  set pin [$bterm getBBox]
  set core [[flow::block] getCoreArea]
  set row_height [[[lindex [[flow::block] getRows] 0] getSite] getHeight]
  set insts {}
  set width 0
  foreach name $names {
    set inst [[flow::block] findInst $name]
    if {$inst eq "NULL"} {
      error "tree: no instance $name"
    }
    lappend insts $inst
    incr width [[$inst getMaster] getWidth]
  }
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set y [expr {[$core yMin] + 4 * $row_height}]
  foreach inst $insts {
    $inst setLocation $x $y
    incr x [[$inst getMaster] getWidth]
  }
}

# TREE BALANCE
# In shift mode one clock drives every tree, and the port budgets count from
# the mean arrival of all registers, so a short tree gets a chain of buffers
# at its port. Relative to the tree, a chain buffer is slower at the fast
# corner than at the slow one: the chain stops where the worse corner misses
# least.
proc tree::miss {clock reference} {
  set miss {}
  foreach corner $::corners {
    lappend miss [expr {[mean_clock_arrival $clock $corner] - [mean_clock_arrival $reference $corner]}]
  }
  return $miss
}

proc tree::worst {miss} {
  return [tcl::mathfunc::max {*}[lmap value $miss { expr {abs($value)} }]]
}

proc tree::balance {port clock reference buffer} {
  set bterm [[flow::block] findBTerm $port]
  set box [$bterm getBBox]
  set x [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [flow::um [expr {[[[flow::block] getCoreArea] yMin] + [[[lindex [[flow::block] getRows] 0] getSite] getHeight]}]]
  set miss [tree::miss $clock $reference]
  set step {}
  set count 0
  while {[lindex $miss 0] < 0} {
    if {[llength $step]} {
      set next [lmap value $miss delta $step { expr {$value + $delta} }]
      if {[tree::worst $next] >= [tree::worst $miss]} {
        break
      }
    }
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $buffer -buffer_name ${port}_delay \
      -net_name ${port}_delay -location [list $x $y]
    estimate_parasitics -placement
    set before $miss
    set miss [tree::miss $clock $reference]
    set step [lmap value $miss old $before { expr {$value - $old} }]
    incr count
  }
  puts "tree: $clock after $count buffers misses $reference by [lmap value $miss { format %.1f $value }] ps\
    at $::corners"
}
