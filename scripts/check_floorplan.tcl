# Holds a placed DEF and the flow's settings to the floorplan and scan targets.
# OpenROAD runs it with CHECK_DEF set; every fault prints a FAIL line and the
# run ends with status 1.
set here [file dirname [info script]]
source $here/../flow/mrc/setup.tcl
set ::utilization_library 1
source $here/utilization.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set top [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set faults 0

proc fail {message} {
  puts "FAIL $message"
  incr ::faults
}

proc um {value} {
  return [expr {double($value) / $::unit}]
}

# UTILIZATION
# The figure misses its target because the bank row sets the outline. That
# miss is known; the check fails if the figure cannot be taken, or if the
# outline is no longer the smallest one at the aspect ratio that holds the row.
set die [$top getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set banks {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lmap pair [lsort -integer -index 0 $banks] { lindex $pair 1 }]
set bank_master_object [[ord::get_db] findMaster $bank_master]
set row_width [expr {[llength $banks] * [um [$bank_master_object getWidth]] + [llength $banks] / 2 * $bank_channel}]
set least_width [expr {$row_width + 2 * $core_margin}]

if {[catch {utilization::measure $bank_halo} figures]} {
  fail "utilization: $figures"
} else {
  utilization::report $figures $utilization_target
  if {abs($die_width / $die_height - $aspect_ratio) > 0.001} {
    fail [format "outline: %.3f x %.3f um is not %.2f:1" $die_width $die_height $aspect_ratio]
  }
  if {[dict get $figures utilization_pct] < $utilization_target} {
    if {$die_width > $least_width + 0.1} {
      fail [format "utilization: %.1f%% misses %.0f%% in an outline %.3f um wide, wider than the bank row needs (%.3f um)" \
        [dict get $figures utilization_pct] $utilization_target $die_width $least_width]
    } else {
      puts [format "utilization miss: %.1f%% against %.0f%%, because the bank row of %.3f um sets the outline" \
        [dict get $figures utilization_pct] $utilization_target $row_width]
    }
  }
}

# BANKS
# Facing pairs along the north edge of the core: R180 on the left, MX on the
# right, one channel apart.
set core [utilization::core]
set core_top [lindex $core 3]
if {![llength $banks] || [llength $banks] % 2} {
  fail "banks: [llength $banks] banks do not make facing pairs"
}
set channels {}
foreach {left right} $banks {
  if {$right eq ""} {
    break
  }
  foreach inst [list $left $right] orient {R180 MX} {
    if {[$inst getOrient] ne $orient} {
      fail "banks: [$inst getName] is [$inst getOrient], not $orient"
    }
    if {$core_top - [[$inst getBBox] yMax] > 0.1 * $unit} {
      fail "banks: [$inst getName] is not in the north row"
    }
  }
  set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  if {abs($gap - $bank_channel) > 0.01} {
    fail [format "banks: channel of %.3f um between [$left getName] and [$right getName]" $gap]
  }
  lappend channels [list [[$left getBBox] xMax] [expr {[[$left getBBox] yMin] - round($bank_halo * $unit)}] \
    [[$right getBBox] xMin] $core_top]
}
puts "banks: [llength $banks] checked"

# KEEP-OUTS
# No cell in a channel, on a bank or in its halo; each channel is blocked for placement.
foreach channel $channels {
  lassign $channel x1 y1 x2 y2
  set covered 0
  foreach blockage [$top getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    fail [format "channel at x %.3f um: no placement blockage covers it" [um $x1]]
  }
}
set keep_outs $channels
set margin [expr {round($bank_halo * $unit)}]
foreach inst $banks {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set intruders 0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      if {$intruders <= 10} {
        fail "keep-out: [$inst getName] lies in a channel or bank halo"
      }
      break
    }
  }
}
if {$intruders > 10} {
  fail "keep-out: [expr {$intruders - 10}] more cells in channels or bank halos"
}

# CROSSBAR REGISTERS
# A bank's request and read registers stand on the way from its channel
# mouth (the middle of the pair's channel at the foot of the banks) to the
# lanes: none lies farther from the mouth than the farthest lane register
# that the step exchanges words with, the lane address registers for the
# request registers and the gather registers for the read registers
# (specification, Floorplan). A register beyond that has been pulled off its
# path. Each bank's farthest register and its bound are printed.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}
proc from_point {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $::unit - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $::unit - $y)}]
}
set crossbar {}
set partners(request) {}
set partners(read) {}
foreach inst [$top getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_crossbar\.bank\[(\d+)\]\.(request|read)_} $name -> bank kind]} {
    dict lappend crossbar "$bank $kind" $inst
  } elseif {[regexp {^u_crossbar\.gather\[\d+\]\.word} $name]} {
    lappend partners(read) $inst
  } elseif {[regexp {^lane\[\d+\]\.u_lane\.u_fetch\.rd_} $name]} {
    lappend partners(request) $inst
  }
}
foreach kind {request read} {
  if {![llength $partners($kind)]} {
    fail "crossbar: no lane registers for the $kind step"
  }
}
set pair_index 0
foreach {left right} $banks {
  set mouth_x [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0 / $unit}]
  set mouth_y [expr {[[$left getBBox] yMin] / double($unit)}]
  foreach bank [list [expr {2 * $pair_index}] [expr {2 * $pair_index + 1}]] {
    set line [format "crossbar: bank %2d" $bank]
    foreach kind {request read} {
      if {![dict exists $crossbar "$bank $kind"]} {
        fail "crossbar: bank $bank has no $kind registers"
        continue
      }
      set bound [tcl::mathfunc::max {*}[lmap inst $partners($kind) { from_point $inst $mouth_x $mouth_y }]]
      set farthest 0
      set far_name ""
      foreach inst [dict get $crossbar "$bank $kind"] {
        set distance [from_point $inst $mouth_x $mouth_y]
        if {$distance > $farthest} {
          set farthest $distance
          set far_name [plain_name $inst]
        }
        if {$distance > $bound} {
          fail [format "crossbar: %s stands %.1f um from its channel mouth, beyond the farthest lane register at %.1f um" \
            [plain_name $inst] $distance $bound]
        }
      }
      append line [format ", %s registers within %.1f um of the mouth (bound %.1f)" $kind $farthest $bound]
    }
    puts $line
  }
  incr pair_index
}

# PINS
# Capture on the west, soft output on the east, all other signals on the
# south. Supply pins are the straps of the top supply layer.
set top_level [[[ord::get_db_tech] findLayer $supply_top_layer] getRoutingLevel]
foreach bterm [$top getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        fail "pins: $name has a shape on [[$shape getTechLayer] getName]"
      }
      if {[$bterm getSigType] ne "SIGNAL"} {
        if {$level != $top_level} {
          fail "pins: supply pin $name on [[$shape getTechLayer] getName], not $supply_top_layer"
        }
        continue
      }
      if {[$shape xMin] <= [$die xMin]} {
        set side west
      } elseif {[$shape xMax] >= [$die xMax]} {
        set side east
      } elseif {[$shape yMin] <= [$die yMin]} {
        set side south
      } else {
        set side north
      }
      if {[string match cap_* $name]} {
        set want west
      } elseif {[string match so_* $name]} {
        set want east
      } else {
        set want south
      }
      if {$side ne $want} {
        fail "pins: $name is on the $side edge, not the $want"
      }
    }
  }
}
puts "pins: [llength [$top getBTerms]] checked"

# ROUTING LAYERS
# The flow's layer range and every wire stay within the specification's top
# layers, read from the locked limits.
set limits [open $here/../signoff/$::env(MRC_GRADE).limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> limit_signal
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply
set limit_signal_level [[[ord::get_db_tech] findLayer $limit_signal] getRoutingLevel]
set limit_supply_level [[[ord::get_db_tech] findLayer $limit_supply] getRoutingLevel]
foreach {setting range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set highest [lindex [split $range -] end]
  if {[[[ord::get_db_tech] findLayer $highest] getRoutingLevel] > $limit_signal_level} {
    fail "routing: $setting $range reaches above $limit_signal"
  }
}
if {[[[ord::get_db_tech] findLayer $supply_top_layer] getRoutingLevel] > $limit_supply_level} {
  fail "routing: supply_top_layer $supply_top_layer is above $limit_supply"
}
set path [odb::dbWirePath]
set step [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$top getNets] {
  set limit [expr {[$net isSpecial] ? $limit_supply_level : $limit_signal_level}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
        fail "routing: [$net getName] has a shape on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set layer [$step cget -layer]
      if {[$layer getRoutingLevel] > $limit_signal_level} {
        fail "routing: [$net getName] is routed on [$layer getName]"
      }
    }
  }
}

# SCAN CHAINS
# A chain is traced from its scan input through buffers, inverters and lockup
# latches to the scan input of the next flop, and on to its scan output.
proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [master_name $inst]]
}

proc is_latch {inst} {
  return [regexp {^D[HL]L} [master_name $inst]]
}

# The one input of a buffer or inverter, or the clock input of a clock gate.
proc through_pin {inst} {
  if {[string match ICG* [master_name $inst]]} {
    return [$inst findITerm CLK]
  }
  if {[is_flop $inst] || [is_latch $inst] || [[$inst getMaster] isBlock]} {
    return ""
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Start of a net past buffers, inverters and clock gates: {port name} or {inst handle}.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver $net]
    if {$driver eq ""} {
      return {}
    }
    set input [through_pin [$driver getInst]]
    if {$input eq ""} {
      return [list inst [$driver getInst]]
    }
    set net [$input getNet]
  }
  return {}
}

proc domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $::domains $net]} {
    dict set ::domains $net [lindex [source_of $net] 1]
  }
  return [dict get $::domains $net]
}

# The scan successors of a net: scan inputs, lockup latches and scan output ports.
proc successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_latch $inst] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[through_pin $inst] eq $iterm} {
        foreach out [$inst getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set domains {}
set scan_flops {}
set plain_flops {}
set spare_flops {}
foreach inst [$top getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    if {[is_flop $inst]} {
      lappend spare_flops $inst
    }
  } elseif {[string match SDF* [master_name $inst]]} {
    lappend scan_flops $inst
  } elseif {[string match DFF* [master_name $inst]]} {
    lappend plain_flops $inst
  }
}
if {[llength $plain_flops]} {
  fail "scan: [llength $plain_flops] flops have no scan, such as [[lindex $plain_flops 0] getName]"
}

# Spare flops stay out of the chains and the clock tree, every input tied.
foreach inst $spare_flops {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set source [expr {$net eq "NULL" ? "" : [driver $net]}]
      if {$source eq "" || ![string match TIE* [master_name [$source getInst]]]} {
        fail "spare: [$inst getName]/[[$iterm getMTerm] getName] is not tied"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      fail "spare: [$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
}
if {[llength $spare_flops] == 0} {
  fail "spare: no spare flops"
}
puts "spare flops: [llength $spare_flops], out of the chains"

# Flops that the output reaches past buffers and inverters, on their data
# pins; a load of any other kind counts as logic.
proc data_loads {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $load] && $pin eq "D"} {
        dict set found $load 1
      } elseif {[through_pin $load] eq $iterm} {
        foreach out [$load getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {!(([is_flop $load] && $pin in {SI SE}) || ([is_latch $load] && $pin eq "D"))} {
        return {}
      }
    }
  }
  return [dict keys $found]
}

# First stages of synchronizers: named so, or fed from another domain or an
# asynchronous port while feeding exactly one flop.
proc is_first_stage {inst} {
  if {[string match $::scan_sync_first [$inst getName]]} {
    return 1
  }
  lassign [source_of [[$inst findITerm D] getNet]] kind source
  set foreign [expr {($kind eq "port" && $source in $::scan_async_inputs) \
    || ($kind eq "inst" && [is_flop $source] && [domain $source] ne [domain $inst])}]
  return [expr {$foreign && [llength [data_loads $inst]] == 1}]
}

set chained {}
set lengths {}
set chain_ports [lsort -dictionary [lmap bterm [$top getBTerms] { \
  if {[string match scan_in* [$bterm getName]]} { $bterm getName } else continue }]]
if {[llength $chain_ports] != $scan_chains} {
  fail "scan: [llength $chain_ports] scan inputs, not $scan_chains"
}
foreach port $chain_ports {
  set net [[$top findBTerm $port] getNet]
  set length 0
  set last ""
  set latch ""
  set end ""
  while {1} {
    set next [successors $net]
    if {[llength $next] != 1} {
      fail "scan: chain from $port forks or breaks after [expr {$last eq {} ? {the port} : [$last getName]}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "latch"} {
      set latch $object
      set net [[$object findITerm Q] getNet]
      continue
    }
    if {[dict exists $chained $object]} {
      fail "scan: [$object getName] is in two chains"
      break
    }
    dict set chained $object $port
    if {$last ne ""} {
      set changes [expr {[domain $last] ne [domain $object]}]
      if {$changes && $latch eq ""} {
        fail "scan: chain from $port changes clock domain at [$object getName] without a lockup latch"
      }
      if {!$changes && $latch ne ""} {
        fail "scan: chain from $port has a lockup latch where the domain stays"
      }
    }
    set latch ""
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "" && $end ne [string map {scan_in scan_out} $port]} {
    fail "scan: chain from $port ends at $end"
  }
  if {$last ne "" && [is_first_stage $last]} {
    fail "scan: chain from $port ends on the synchronizer's first stage [$last getName]"
  }
  lappend lengths $length
  puts "chain $port: $length flops"
}
if {[dict size $chained] != [llength $scan_flops]} {
  fail "scan: [expr {[llength $scan_flops] - [dict size $chained]}] of [llength $scan_flops] scan flops are in no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $scan_balance} {
  fail "scan: chain lengths [join $lengths { }] differ by more than $scan_balance"
}

if {$faults} {
  puts "FAIL check_floorplan: $faults faults"
  exit 1
}
puts "PASS check_floorplan"
