# Where each bank's crossbar registers and clock buffer stand, and the legs
# of the read steps (c) SRAM to read register and (d) read register to lane
# gather. A report for reading the layout; it judges nothing, but every
# figure it cannot take ends the run with an error.
#
# CHECK_DESIGN  the routed database
# CHECK_SDC     the functional constraints
# CHECK_SPEF    extracted parasitics at SS (sign-off's, where a run left them)
# CHECK_REPORT  the report to write
# TRACE_BANKS   the banks whose paths are printed leg by leg
set here [file dirname [info script]]
source $here/../flow/lib/flow.tcl
source $here/../flow/mrc/setup.tcl
source $here/crossbar.tcl

set corners {slow}
flow::read_libraries
read_db $::env(CHECK_DESIGN)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial} {
  error "bank trace: $::env(CHECK_SPEF) does not annotate $::env(CHECK_DESIGN) fully: $annotation"
}

set block [ord::get_db_block]
set banks 18
proc um {value} { return [expr {double($value) / [$::block getDbUnitsPerMicron]}] }
proc center {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "bank trace: no instance $name"
  }
  return $inst
}
proc ram_of {bank} { return [inst_of "u_crossbar.bank\[$bank\].u_bank.u_ram"] }
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
proc max_of {values} { return [tcl::mathfunc::max {*}$values] }

# CHANNEL MOUTHS
# A pair's mouth is the middle of its channel at the foot of the banks.
proc mouth {bank} {
  set pair [expr {$bank / 2 * 2}]
  set left [[ram_of $pair] getBBox]
  set right [[ram_of [expr {$pair + 1}]] getBBox]
  return [list [um [expr {([$left xMax] + [$right xMin]) / 2}]] [um [$left yMin]]]
}
proc from_mouth {bank inst} {
  lassign [mouth $bank] mx my
  lassign [center [$inst getBBox]] x y
  return [expr {abs($x - $mx) + abs($y - $my)}]
}

# ROUTED LENGTH
proc routed {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "bank trace: net [$net getName] is not routed"
  }
  return [um [$wire getLength]]
}
proc net_of_pin {pin} {
  lassign [split [get_full_name $pin] /] inst_name term
  set iterm [[inst_of $inst_name] findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "bank trace: pin [get_full_name $pin] has no net"
  }
  return [$iterm getNet]
}

proc groups_of {bank} {
  set groups {}
  foreach kind {request read} {
    set cells [get_cells -quiet "u_crossbar.bank\[$bank\].${kind}_*"]
    if {![llength $cells]} {
      error "bank trace: bank $bank has no $kind registers"
    }
    dict set groups $kind [lmap cell $cells { from_mouth $bank [inst_of [get_full_name $cell]] }]
  }
  # the cells that drive the SRAM's inputs, and the leaf clock gates of the
  # bank's registers
  set drivers {}
  foreach pin [get_pins "u_crossbar.bank\[$bank\].u_bank.u_ram/*" -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    set net [net_of_pin $pin]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [from_mouth $bank [$iterm getInst]]
      }
    }
  }
  if {![dict size $drivers]} {
    error "bank trace: no drivers of the SRAM inputs of bank $bank"
  }
  dict set groups inputs [dict values $drivers]
  set gates {}
  foreach cell [get_cells "u_crossbar.bank\[$bank\].request_* u_crossbar.bank\[$bank\].read_*"] {
    set clock [[inst_of [get_full_name $cell]] findITerm CLK]
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        dict set gates [[$iterm getInst] getName] [from_mouth $bank [$iterm getInst]]
      }
    }
  }
  dict set groups gates [expr {[dict size $gates] ? [dict values $gates] : {0}}]
  dict set groups gate_count [dict size $gates]
  return $groups
}

# CLOCK PIN
# The driver of the bank's clock pin, its distance, the net's routed length
# and the pin's slew and arrival at SS.
proc bank_clock {bank} {
  set pin [get_pins "u_crossbar.bank\[$bank\].u_bank.u_ram/clk"]
  set net [net_of_pin $pin]
  set driver [net_driver $net]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  lassign [center [[[ram_of $bank] findITerm clk] getBBox]] px py
  lassign [center [$driver getBBox]] dx dy
  return [list driver [$driver getName] master [[$driver getMaster] getName] sinks $sinks \
    distance [expr {abs($px - $dx) + abs($py - $dy)}] routed [routed $net] \
    slew [get_property $pin slew_max_rise] arrival [get_property $pin arrival_max_rise]]
}

# The total load on a net, pins and wire, from the timer's net report.
proc net_load {net} {
  with_output_to_variable text { report_net -digits 2 $net }
  if {![regexp {Total capacitance:\s+([0-9.]+)} $text -> load]} {
    error "bank trace: no load in the report of [get_full_name $net]: $text"
  }
  return $load
}

# WORST PATH
proc worst_path {from to} {
  set worst ""
  foreach path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "bank trace: no path"
  }
  return $worst
}

set gather_pins [capture_pins [get_cells -quiet {u_crossbar.gather[*].word*}]]
if {![llength $gather_pins]} {
  error "bank trace: no gather registers"
}

proc step_ends {bank step} {
  set prefix "u_crossbar.bank\[$bank\]"
  if {$step eq "c"} {
    return [list [get_cells "$prefix.u_bank.u_ram"] [capture_pins [get_cells "$prefix.read_*"]]]
  }
  return [list [get_cells "$prefix.read_*"] $::gather_pins]
}

# The legs of a path: the launch clock's late arrival at the start's clock
# pin, the start's own delay, the wires and cells after it, and the capture
# clock's early arrival at the end's register or gate. The path's points
# begin at the start's output.
proc clock_pin_of {cell} {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  if {![llength $pin]} {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == clk"]
  }
  if {[llength $pin] != 1} {
    error "bank trace: [get_full_name $cell] has no clock pin"
  }
  return $pin
}

proc legs {path} {
  set points [get_property $path points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set start_pin [get_property $first pin]
  set start_cell [get_cells -of_objects $start_pin]
  set end_pin [get_property $last pin]
  set end_cell [get_cells -of_objects $end_pin]
  set launch [get_property [clock_pin_of $start_cell] arrival_max_rise]
  set start_delay [expr {[get_property $first arrival] - $launch}]
  set rest [expr {[get_property $last arrival] - [get_property $first arrival]}]
  set cells {}
  set outputs {}
  foreach point [lrange $points 0 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
      if {$point ne $first} {
        lappend cells [get_property [get_cells -of_objects $pin] ref_name]
      }
    }
  }
  set capture [get_property [clock_pin_of $end_cell] arrival_min_rise]
  return [list launch $launch start $start_delay rest $rest cells $cells capture $capture \
    arrival [get_property $last arrival] slack [get_property $path slack] \
    start_pin [get_full_name $start_pin] end_pin [get_full_name $end_pin] \
    start_cell [get_full_name $start_cell] end_cell [get_full_name $end_cell] outputs $outputs]
}

# TABLE
set out [open $::env(CHECK_REPORT) w]
puts $out "Crossbar registers and bank clocks by bank, at SS on $::env(CHECK_SPEF)"
puts $out "Design $::env(CHECK_DESIGN). Distances are Manhattan, in um, from the middle of the"
puts $out "pair's channel at the foot of the banks to the cell's centre. Slack, slew and arrival in ps."
puts $out ""
puts $out "Columns: the median and farthest request and read register; the farthest driver of an SRAM"
puts $out "input; the leaf clock gates of the bank's registers, their count and median; the driver of the"
puts $out "SRAM's clock pin, its distance from the pin, the routed length of that net and the pin's slew and"
puts $out "arrival; the worst setup slack of steps (c) and (d)."
puts $out ""
puts $out [format "%-4s %6s  %-13s  %-13s  %6s  %-9s  %-16s %5s %6s %6s %6s  %7s %7s" bank mouth \
  "request med/max" "read med/max" inputs gates "clock driver" dist routed slew arrive slack_c slack_d]
for {set bank 0} {$bank < $banks} {incr bank} {
  set groups [groups_of $bank]
  set clock [bank_clock $bank]
  foreach step {c d} {
    lassign [step_ends $bank $step] from to
    set path($bank,$step) [worst_path $from $to]
    set leg($bank,$step) [legs $path($bank,$step)]
  }
  set request [dict get $groups request]
  set read [dict get $groups read]
  puts $out [format "%-4d %6.1f  %6.1f/%-6.1f  %6.1f/%-6.1f  %6.1f  %2d/%-6.1f  %-16s %5.1f %6.1f %6.1f %6.1f  %7.1f %7.1f" \
    $bank [lindex [mouth $bank] 0] [median $request] [max_of $request] [median $read] [max_of $read] \
    [max_of [dict get $groups inputs]] [dict get $groups gate_count] [median [dict get $groups gates]] \
    [string range [dict get $clock driver] 0 15] [dict get $clock distance] [dict get $clock routed] \
    [dict get $clock slew] [dict get $clock arrival] \
    [dict get $leg($bank,c) slack] [dict get $leg($bank,d) slack]]
}

# PATHS
# The worst path of each step in the given banks, leg by leg and as the timer
# reports it.
foreach bank $::env(TRACE_BANKS) {
  foreach step {c d} {
    set l $leg($bank,$step)
    puts $out ""
    puts $out "Bank $bank step ($step): [dict get $l start_pin] -> [dict get $l end_pin]"
    set register [inst_of [dict get $l [expr {$step eq "c" ? "end_cell" : "start_cell"}]]]
    set length 0.0
    foreach pin [dict get $l outputs] {
      set length [expr {$length + [routed [net_of_pin $pin]]}]
    }
    set start_pin [get_pins [dict get $l start_pin]]
    set start_net [net_of_pin $start_pin]
    puts $out [format "  read register %s, %.1f um from the mouth" [string map {\\ {}} [$register getName]] [from_mouth $bank $register]]
    puts $out [format "  start net %s: routed %.1f um, load %.1f fF, slew %.1f ps at the start pin; the path's nets routed %.1f um" \
      [$start_net getName] [routed $start_net] [net_load [get_nets -of_objects $start_pin]] \
      [get_property $start_pin slew_max_rise] $length]
    puts $out [format "  cells after the start: %s" [expr {[llength [dict get $l cells]] ? [join [dict get $l cells] {, }] : "none"}]]
    puts $out [format "  legs: launch clock %.1f (late), start %.1f, wires and cells %.1f, arrival %.1f; capture clock %.1f (early); slack %.1f" \
      [dict get $l launch] [dict get $l start] [dict get $l rest] [dict get $l arrival] [dict get $l capture] [dict get $l slack]]
    with_output_to_variable text {
      report_checks -from [lindex [step_ends $bank $step] 0] -to [lindex [step_ends $bank $step] 1] \
        -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 1
    }
    foreach line [split $text \n] {
      puts $out "    $line"
    }
  }
}
close $out
puts "bank trace: $banks banks in $::env(CHECK_REPORT)"
