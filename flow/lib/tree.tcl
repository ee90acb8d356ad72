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

# Each pin gets a buffer of its own at the foot of its bank, below the pin,
# fed from the net above the leaf of its old tree whose driver is nearest. So
# the bank's clock wire is a few microns long and takes one pin, and the
# buffer stands at the leaf's level of the tree, like the leaf that clocks
# the registers. A bank pin joined to a register leaf itself put up to three
# 25 fF pins and 55 um of wire on one leaf at the ends of the row, with 155 ps
# of slew at SS (run record Trace of the end banks' read step).
proc tree::attach {detached strong} {
  set row_height [[[lindex [[flow::block] getRows] 0] getSite] getHeight]
  # the register leaves, before the first bank buffer joins them
  foreach pair $detached {
    set net [lindex $pair 1]
    if {![info exists leaves($net)]} {
      set leaves($net) [tree::leaves $net]
    }
  }
  foreach pair $detached {
    lassign $pair iterm net
    lassign [tree::center $iterm] x y
    set best ""
    foreach leaf $leaves($net) {
      set driver [scan::driver $leaf]
      lassign [tree::center $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set feed $best
    set leaf_driver [[scan::driver $best] getInst]
    if {[tree::is_repeater $leaf_driver]} {
      set feed [[$leaf_driver findITerm A] getNet]
    }
    set inst [$iterm getInst]
    $iterm connect $feed
    set foot [expr {[[$inst getBBox] yMin] - [flow::dbu $::bank_halo] - $row_height}]
    set label [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    insert_buffer -load_pins [list [tree::pin $iterm]] -buffer_cell $strong \
      -buffer_name ${label}_clock -net_name ${label}_clock -location [list [flow::um $x] [flow::um $foot]]
    puts [format "tree: %s on its own %s at its foot, fed from %s above %s (%.1f um from the pin)" \
      [$inst getName] $strong [$feed getName] [$best getName] [flow::um $best_distance]]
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

# TRUNK
# The entry port drives one root buffer, whose net drives the root gates and
# a second buffer at the head of the ungated branch. Both buffers stand at
# the entry beside the gates. The tree builder moves and resizes clock gates
# and buffers the nets above them again, so the four cells are fixed and the
# two trunk nets are dont_touch. Fixed gates keep their size, so they first
# take the given strong one. The builder then starts its trees below the
# gates and the head buffer and balances them against one another.
proc tree::output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree::pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc tree::trunk {port gates master gate_master} {
  set block [flow::block]
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gate_insts [lmap name $gates { $block findInst $name }]
  foreach inst $gate_insts {
    $inst swapMaster [[ord::get_db] findMaster $gate_master]
  }
  set gates_end [tcl::mathfunc::max {*}[lmap inst $gate_insts { [$inst getBBox] xMax }]]

  set root [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $master -buffer_name ${port}_root \
    -net_name ${port}_root -location [list [flow::um $x] [flow::um [expr {[$core yMin] + 2 * $row_height}]]]]
  set root_net [[tree::output $root] getNet]

  set free_pins {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ni $gates} {
      lappend free_pins [tree::pin $iterm]
    }
  }
  set head [insert_buffer -load_pins $free_pins -buffer_cell $master -buffer_name ${port}_free \
    -net_name ${port}_free -location [list [flow::um $gates_end] [flow::um [expr {[$core yMin] + 4 * $row_height}]]]]
  detailed_placement

  foreach inst [concat [list $root $head] $gate_insts] {
    $inst setPlacementStatus FIRM
  }
  [$bterm getNet] setDoNotTouch 1
  $root_net setDoNotTouch 1
  puts [format "tree: %s drives %s, which drives %d gates and %s with %d pins" $port [$root getName] \
    [llength $gates] [$head getName] [llength $free_pins]]
  return [concat [list [[tree::output $head] getNet]] [lmap inst $gate_insts { [tree::output $inst] getNet }]]
}

# BRANCH LEVELS
# The registers below a branch's head net, through buffers and clock gates.
# The banks' clock pins count among them.
proc tree::registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree::is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      set out [tree::output $inst]
      if {$out ne "" && [$out getNet] ne "NULL"} {
        lappend pins {*}[tree::registers [$out getNet]]
      }
    } else {
      lappend pins [tree::pin $iterm]
    }
  }
  return $pins
}

# The rising-edge latency at a clock pin, midway between early and late.
proc tree::latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc tree::branch_means {pins} {
  set means {}
  foreach corner $::corners {
    set values [lsearch -all -inline -not [lmap pin $pins { tree::latency $pin $corner }] {}]
    lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# A buffer goes back out, its loads rejoining the net that it was fed from.
proc tree::unbuffer {inst} {
  set input [$inst findITerm A]
  set feed [$input getNet]
  set net [[tree::output $inst] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy [[flow::block] findInst [$inst getName]]
  odb::dbNet_destroy [[flow::block] findNet [$net getName]]
}

# A branch whose mean arrival lies before the latest branch's at the slow
# corner gets buffers at its head while each lowers the larger of the
# corners' misses. A buffer that does not goes back out.
proc tree::level {heads buffer} {
  foreach net $heads {
    set name [[[scan::driver $net] getInst] getName]
    dict set pins $name [tree::registers $net]
    dict set means $name [tree::branch_means [dict get $pins $name]]
  }
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 [dict map {name values} $means {
    lindex $values 0 }]] 0]
  set reference [dict get $means $latest]

  foreach net $heads {
    set driver [[scan::driver $net] getInst]
    set name [$driver getName]
    set label [regsub -all {[^A-Za-z0-9]} $name _]
    set miss [lmap value [dict get $means $name] target $reference { expr {$value - $target} }]
    lassign [$driver getLocation] x y
    set head $net
    set count 0
    while {[lindex $miss 0] < 0} {
      set delay [insert_buffer -net [$head getName] -buffer_cell $buffer -buffer_name ${label}_delay \
        -net_name ${label}_delay -location [list [flow::um $x] [flow::um $y]]]
      estimate_parasitics -placement
      set next [lmap value [tree::branch_means [dict get $pins $name]] target $reference {
        expr {$value - $target} }]
      if {[tree::worst $next] >= [tree::worst $miss]} {
        tree::unbuffer $delay
        estimate_parasitics -placement
        break
      }
      set miss $next
      set head [[tree::output $delay] getNet]
      incr count
    }
    puts "tree: branch of $name, [llength [dict get $pins $name]] pins, after $count buffers misses $latest\
      by [lmap value $miss { format %.1f $value }] ps at $::corners"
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
      # A buffer that would end the short tree after the reference at the
      # fast corner is not taken. Routing speeds the long tree more than the
      # chain, so a late end grows, and in shift mode it takes hold margin
      # from the short tree's input ports, which the fast corner judges.
      if {[tree::worst $next] >= [tree::worst $miss] || [lindex $next [lsearch $::corners fast]] > 0} {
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
