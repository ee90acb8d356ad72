namespace eval scan {}

# FLOP SWAP
# Every plain flop takes the scan flop of the same edge, drive and flavor. The
# clock, data and output keep their nets; scan in and enable wait for the
# stitching.
proc scan::swap_flops {} {
  set block [flow::block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> edge drive flavor]} {
      lappend flops [list $inst SDF${edge}x${drive}_$flavor]
    }
  }
  foreach flop $flops {
    lassign $flop inst scan_name
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $scan_name] $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $term] connect $net
      }
    }
  }
  global_connect
  puts "scan: [llength $flops] flops swapped for scan flops"

  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] \
        && ![string match ICG* [$master getName]]} {
      lappend plain "[$inst getName] ([$master getName])"
    }
  }
  if {[llength $plain]} {
    error "scan: no scan flop for [join $plain {, }]"
  }
}

# NETLIST TRACING
proc scan::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The one input of a buffer or inverter, or the clock input of a clock gate.
proc scan::through_pin {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1 && ![$master isSequential]} {
    return [lindex $inputs 0]
  }
  return ""
}

# The port or flop at the start of a net, past buffers, inverters and clock gates.
proc scan::source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [scan::driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list macro $inst]
    }
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    set input [scan::through_pin $inst]
    if {$input eq ""} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc scan::clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $::scan::domain_cache $net]} {
    dict set ::scan::domain_cache $net [lindex [scan::source_of $net] 1]
  }
  return [dict get $::scan::domain_cache $net]
}

# The flop that an output reaches past buffers and inverters, if it reaches exactly one.
proc scan::next_flop {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
      } elseif {[scan::through_pin $inst] ne ""} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend nets [$out getNet]
          }
        }
      } else {
        return ""
      }
    }
  }
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return ""
}

# First stages of the synchronizers: a flop that is named as one, or that is
# fed from another clock domain or an asynchronous port and feeds exactly one
# flop. Held data that crosses under a handshake feeds logic instead.
proc scan::first_stages {flops} {
  set first {}
  foreach inst $flops {
    set source [scan::source_of [[$inst findITerm D] getNet]]
    lassign $source kind name
    set foreign 0
    if {$kind eq "port" && $name in $::scan_async_inputs} {
      set foreign 1
    }
    if {$kind eq "flop" && [scan::clock_domain $name] ne [scan::clock_domain $inst]} {
      set foreign 1
    }
    set next [scan::next_flop [$inst findITerm QN]]
    if {($foreign && $next ne "") || [string match $::scan_sync_first [$inst getName]]} {
      dict set first $inst $next
    }
  }
  return $first
}

# The clock gate nearest to a flop's clock pin, past buffers and inverters.
proc scan::clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [scan::driver $net]
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      return $gate
    }
    set input [scan::through_pin $gate]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# CHAIN ORDER
# One serpentine through each clock domain, in columns, so that neighbours in
# a chain are neighbours on the die. The largest domain comes first, so that
# a chain changes domain at most once. The flops of one clock gate follow
# each other, as a group placed at their mean. A hop between the branches of
# two gates meets the skew between them, and fell under the hold margin four
# times as often as a hop within one.
proc scan::serpentine_key {x y column} {
  set band [expr {int($x / $column)}]
  return [list $band [expr {$band % 2 ? -$y : $y}]]
}

proc scan::serpentine {flops column} {
  set groups {}
  foreach inst $flops {
    set gate [scan::clock_gate $inst]
    dict lappend groups [expr {$gate eq "" ? [$inst getName] : [$gate getName]}] $inst
  }
  set keyed {}
  dict for {name members} $groups {
    set x 0
    set y 0
    set inner {}
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      incr x $ix
      incr y $iy
      lappend inner [list {*}[scan::serpentine_key $ix $iy $column] [$inst getName] $inst]
    }
    set inner [lsort -integer -index 1 [lsort -dictionary -index 2 $inner]]
    set inner [lmap key [lsort -integer -index 0 $inner] { lindex $key 3 }]
    set count [llength $members]
    lappend keyed [list {*}[scan::serpentine_key [expr {$x / $count}] [expr {$y / $count}] $column] $name $inner]
  }
  set keyed [lsort -integer -index 1 [lsort -dictionary -index 2 $keyed]]
  set order {}
  foreach key [lsort -integer -index 0 $keyed] {
    lappend order {*}[lindex $key 3]
  }
  return $order
}

proc scan::order {flops} {
  set ::scan::domain_cache {}
  set domains {}
  foreach inst $flops {
    dict lappend domains [scan::clock_domain $inst] $inst
  }
  set sizes [lmap {domain members} $domains { list $domain [llength $members] }]
  set column [flow::dbu 10]
  set order {}
  foreach size [lsort -integer -decreasing -index 1 [lsort -index 0 $sizes]] {
    lappend order {*}[scan::serpentine [dict get $domains [lindex $size 0]] $column]
  }

  # Each first stage is followed by its own second stage, so a cut that
  # would end a chain on it can move by one.
  set first [scan::first_stages $flops]
  dict for {stage next} $first {
    if {$next eq ""} {
      continue
    }
    set order [lsearch -all -inline -not -exact $order $next]
    set order [linsert $order [expr {[lsearch -exact $order $stage] + 1}] $next]
  }

  # The last chain cannot move its cut, so the order never ends on a first stage.
  set last [llength $order]
  while {[dict exists $first [lindex $order [incr last -1]]]} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  return [list $order $first]
}

# Each cut takes its share of what is left and moves to the nearest flop that
# is no first stage.
proc scan::cut {order first count} {
  set total [llength $order]
  set chains {}
  set start 0
  for {set c 0} {$c < $count} {incr c} {
    set end [expr {$start + round(double($total - $start) / ($count - $c)) - 1}]
    if {$c == $count - 1} {
      set end [expr {$total - 1}]
    }
    for {set step 0} {$c < $count - 1} {incr step} {
      set later [expr {$end + $step}]
      set earlier [expr {$end - $step}]
      if {$later < $total - 1 && ![dict exists $first [lindex $order $later]]} {
        set end $later
        break
      }
      if {$earlier >= $start && ![dict exists $first [lindex $order $earlier]]} {
        set end $earlier
        break
      }
    }
    lappend chains [lrange $order $start $end]
    set start [expr {$end + 1}]
  }
  return $chains
}

# STITCHING
proc scan::port_net {name} {
  return [[[flow::block] findBTerm $name] getNet]
}

proc scan::new_net {name} {
  return [odb::dbNet_create [flow::block] $name]
}

proc scan::place_at {inst other} {
  lassign [$other getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan::output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [scan::new_net $name]
    $iterm connect $net
  }
  return $net
}

# The scan output's port buffer is driven from a tie cell until its chain ends there.
proc scan::drive_port {port net} {
  set port_net [scan::port_net $port]
  set driver [[scan::driver $port_net] getInst]
  if {[string match TIE* [[$driver getMaster] getName]]} {
    set tie_net $port_net
    regsub -all {[][]} $port {_} name
    set buffer [odb::dbInst_create [flow::block] [[ord::get_db] findMaster $::port_buffer_master] ${name}buffer]
    set port_net [scan::new_net ${name}port]
    [[flow::block] findBTerm $port] connect $port_net
    [$buffer findITerm Y] connect $port_net
    scan::place_at $buffer $driver
    set input [$buffer findITerm A]
  } else {
    set input [scan::through_pin $driver]
    set tie_net [$input getNet]
    $input disconnect
  }
  $input connect $net
  scan::drop_tie $tie_net
}

# A tie cell whose last load went to the scan logic goes too.
proc scan::drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
    return
  }
  set tie [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

proc scan::stitch {chains} {
  set block [flow::block]
  set enable [scan::port_net scan_en]
  set lockup [[ord::get_db] findMaster $::scan_lockup_master]
  set lockups 0
  set c 0
  foreach chain $chains {
    set net [scan::port_net scan_in\[$c\]]
    set previous ""
    set position 0
    foreach inst $chain {
      if {$previous ne "" && [scan::clock_domain $previous] ne [scan::clock_domain $inst]} {
        # The latch holds the last bit of the launching domain for half a
        # cycle, so the next domain's later clock cannot race it.
        set latch [odb::dbInst_create $block $lockup scan_lockup_${c}_$lockups]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [scan::new_net scan_lockup_${c}_${lockups}_q]
        [$latch findITerm Q] connect $net
        scan::place_at $latch $previous
        incr lockups
      }
      [$inst findITerm SI] connect $net
      [$inst findITerm SE] connect $enable
      set net [scan::output_net [$inst findITerm QN] scan_${c}_[incr position]]
      set previous $inst
    }
    scan::drive_port scan_out\[$c\] $net
    scan::place_port scan_in\[$c\]
    scan::place_port scan_out\[$c\]
    puts "scan: chain $c has [llength $chain] flops"
    incr c
  }
  global_connect
  puts "scan: $lockups lockup latches"
}

# A scan port takes its place after stitching from the pin list.
proc scan::place_port {port} {
  if {![dict exists $::scan_port_places $port]} {
    error "scan: no place after stitching for $port"
  }
  flow::place_pin $port [dict get $::scan_port_places $port]
}

# Clock gates that synthesis inferred have their test enable tied off.
proc scan::enable_clock_gates {} {
  set enable [scan::port_net scan_en]
  set count 0
  foreach inst [[flow::block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net eq $enable} {
      continue
    }
    set driver [scan::driver $net]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      $test disconnect
      $test connect $enable
      scan::drop_tie $net
      incr count
    }
  }
  puts "scan: $count clock gates take scan_en"
}

proc scan::insert {} {
  set flops {}
  foreach inst [[flow::block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  lassign [scan::order $flops] order first
  set chains [scan::cut $order $first $::scan_chains]
  scan::stitch $chains
  scan::enable_clock_gates
}

# SCAN ENABLE TREE
# The scan enable pins of flops and clock gates are halved by place until
# each group fits one buffer, and the buffers are then grouped the same way,
# up to the port. Logic that reads the port keeps its short path.
proc scan::groups {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex [$load getAvgXY] 1 }]
  set ys [lmap load $loads { lindex [$load getAvgXY] 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed [lmap load $loads { list [lindex [$load getAvgXY] $axis] [[$load getInst] getName] $load }]
  set sorted [lmap key [lsort -integer -index 0 [lsort -dictionary -index 1 $keyed]] { lindex $key 2 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan::groups [lrange $sorted 0 $half-1] $fanout] [scan::groups [lrange $sorted $half end] $fanout]]
}

proc scan::buffer_tree {port master fanout} {
  set block [flow::block]
  set buffer [[ord::get_db] findMaster $master]
  set root [scan::port_net $port]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [regexp {^(SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  set level 0
  while {[llength $loads] > $fanout} {
    set inputs {}
    set k 0
    foreach group [scan::groups $loads $fanout] {
      set name ${port}_tree_${level}_$k
      set inst [odb::dbInst_create $block $buffer $name]
      set net [scan::new_net $name]
      [$inst findITerm Y] connect $net
      set x 0
      set y 0
      foreach load $group {
        $load disconnect
        $load connect $net
        lassign [$load getAvgXY] ok load_x load_y
        incr x $load_x
        incr y $load_y
      }
      $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $root
      lappend inputs [$inst findITerm A]
      incr k
    }
    set loads $inputs
    incr level
  }
  global_connect
  puts "scan: $port drives a tree of $level levels"
}
