set here [file dirname [info script]]
source $here/../flow/lib/flow.tcl
source $here/../flow/mrc/setup.tcl

# DESIGN
# The reach is a slow-corner figure, so only SS is loaded.
set corners slow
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

# A detour adds two legs and may take a tenth of the core clock's period.
set period [get_property [get_clocks clk] period]
set budget [expr {$period / 20.0}]

# PARASITICS
# An estimate would only repeat a hand calculation, so extracted parasitics
# are required.
if {$::env(CHECK_SPEF) eq ""} {
  error "spare reach: no SPEF given, and the reach needs extracted parasitics"
}
set parasitics [format $::env(CHECK_SPEF) SS]
read_spef $parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  error "spare reach: no annotation count in the parasitics report"
}
# A driver that is only partly annotated means a SPEF of another layout.
if {$partial} {
  error "spare reach: $parasitics does not match $design ($partial nets partly annotated)"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+/\S+)\s*$} $line -> pin]} {
    dict set unannotated $pin {}
  }
}

# DRIVERS
# The combinational spares of drive x1. The spare flop's clock to output is
# part of any path through it, not of the detour, so it is left out.
set legs {}
dict for {type master} $::spare_types {
  if {[string match *x1_* $master] && ![[[ord::get_db] findMaster $master] isSequential]} {
    lappend legs $master
  }
}

# NETS
# Routed nets of one driver and one load, as a leg is. The load must be a
# standard cell, because a bank's 5 fF data pin is far from a spare's input.
set candidates {}
set unrouted 0
foreach net [[flow::block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} continue
  lassign $iterms one other
  if {[$one isOutputSignal] && [$other isInputSignal]} {
    set driver $one
    set load $other
  } elseif {[$other isOutputSignal] && [$one isInputSignal]} {
    set driver $other
    set load $one
  } else {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {[$driver_master isSequential] || ![string match CORE* [$driver_master getType]]
      || ![string match CORE* [[[$load getInst] getMaster] getType]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  if {[dict exists $unannotated [$driver getName /]]} {
    error "spare reach: routed net [$net getName] has no parasitics in $parasitics"
  }
  lappend candidates [list [$driver getName /] [$load getName /] [$driver_master getName] \
    [flow::um [$wire getLength]]]
}

# MEASURE
# The driver's worst arc into each output edge with its extracted load, plus
# the wire delay to the load for the same edge, in ps.
proc edge_delays {edges} {
  set rise 0.0
  set fall 0.0
  foreach edge $edges {
    set value [get_property $edge delay_max_rise]
    if {$value ne "" && $value > $rise} {
      set rise $value
    }
    set value [get_property $edge delay_max_fall]
    if {$value ne "" && $value > $fall} {
      set fall $value
    }
  }
  return [list $rise $fall]
}

proc measure {chosen} {
  set nets {}
  foreach candidate $chosen {
    lassign $candidate driver_pin load_pin master length
    set driver [get_pins -quiet $driver_pin]
    set load [get_pins -quiet $load_pin]
    if {![llength $driver] || ![llength $load]} continue
    lassign [edge_delays [get_timing_edges -to $driver]] arc_rise arc_fall
    lassign [edge_delays [get_timing_edges -from $driver -to $load]] wire_rise wire_fall
    if {$arc_rise == 0 || $arc_fall == 0} continue
    lappend nets [list $length [expr {max($arc_rise + $wire_rise, $arc_fall + $wire_fall)}] $master $driver_pin]
  }
  return $nets
}

# FIT
# Least squares of delay = a + b*L + c*L^2 over the nets from low to high,
# with the standard error of the fitted delay at any length.
proc fit {nets low high} {
  set sums [lrepeat 5 0.0]
  set moments [lrepeat 3 0.0]
  set count 0
  set total 0.0
  set squares 0.0
  foreach net $nets {
    lassign $net length delay
    if {$length < $low || $length > $high} continue
    incr count
    for {set k 0} {$k < 5} {incr k} {
      lset sums $k [expr {[lindex $sums $k] + $length ** $k}]
    }
    for {set k 0} {$k < 3} {incr k} {
      lset moments $k [expr {[lindex $moments $k] + $delay * $length ** $k}]
    }
    set total [expr {$total + $delay}]
    set squares [expr {$squares + $delay * $delay}]
  }
  if {$count < 4} {
    return [dict create count $count]
  }
  set normal {}
  for {set row 0} {$row < 3} {incr row} {
    lappend normal [lrange $sums $row [expr {$row + 2}]]
  }
  set inverse [invert $normal]
  if {$inverse eq ""} {
    return [dict create count $count]
  }
  set coefficients {}
  foreach row $inverse {
    lappend coefficients [expr {[lindex $row 0] * [lindex $moments 0] + [lindex $row 1] * [lindex $moments 1]
      + [lindex $row 2] * [lindex $moments 2]}]
  }
  lassign $coefficients a b c
  set residual 0.0
  foreach net $nets {
    lassign $net length delay
    if {$length < $low || $length > $high} continue
    set residual [expr {$residual + ($delay - $a - $b * $length - $c * $length ** 2) ** 2}]
  }
  set spread [expr {$squares - $total * $total / $count}]
  set variance [expr {$residual / ($count - 3)}]
  return [dict create count $count a $a b $b c $c rms [expr {sqrt($variance)}] \
    r2 [expr {$spread > 0 ? 1.0 - $residual / $spread : 0.0}] variance $variance inverse $inverse]
}

proc invert {matrix} {
  lassign $matrix row0 row1 row2
  lassign $row0 m00 m01 m02
  lassign $row1 m10 m11 m12
  lassign $row2 m20 m21 m22
  set det [expr {$m00 * ($m11 * $m22 - $m12 * $m21) - $m01 * ($m10 * $m22 - $m12 * $m20)
    + $m02 * ($m10 * $m21 - $m11 * $m20)}]
  if {$det == 0} {
    return ""
  }
  return [list \
    [list [expr {($m11 * $m22 - $m12 * $m21) / $det}] [expr {($m02 * $m21 - $m01 * $m22) / $det}] \
      [expr {($m01 * $m12 - $m02 * $m11) / $det}]] \
    [list [expr {($m12 * $m20 - $m10 * $m22) / $det}] [expr {($m00 * $m22 - $m02 * $m20) / $det}] \
      [expr {($m02 * $m10 - $m00 * $m12) / $det}]] \
    [list [expr {($m10 * $m21 - $m11 * $m20) / $det}] [expr {($m01 * $m20 - $m00 * $m21) / $det}] \
      [expr {($m00 * $m11 - $m01 * $m10) / $det}]]]
}

# The shortest length at which the fitted delay rises through the budget,
# with its standard error, or nothing.
proc solve {result budget} {
  if {![dict exists $result a]} {
    return ""
  }
  dict with result {}
  set lengths {}
  if {abs($c) < 1e-12} {
    if {$b > 0} {
      lappend lengths [expr {($budget - $a) / $b}]
    }
  } else {
    set discriminant [expr {$b * $b - 4.0 * $c * ($a - $budget)}]
    if {$discriminant >= 0} {
      foreach sign {-1 1} {
        lappend lengths [expr {(-$b + $sign * sqrt($discriminant)) / (2.0 * $c)}]
      }
    }
  }
  set best ""
  foreach length $lengths {
    if {$length > 0 && $b + 2.0 * $c * $length > 0 && ($best eq "" || $length < $best)} {
      set best $length
    }
  }
  if {$best eq ""} {
    return ""
  }
  set gradient [list 1.0 $best [expr {$best * $best}]]
  set spread 0.0
  for {set row 0} {$row < 3} {incr row} {
    for {set column 0} {$column < 3} {incr column} {
      set spread [expr {$spread + [lindex $gradient $row] * [lindex $inverse $row $column]
        * [lindex $gradient $column]}]
    }
  }
  set error [expr {sqrt($variance * $spread) / ($b + 2.0 * $c * $best)}]
  return [list $best $error]
}

# REACH
# A first fit over every length finds the region, and the reach comes from a
# second fit over half to twice the first estimate.
proc derive {nets budget} {
  set first [fit $nets 0 1e9]
  set estimate [solve $first $budget]
  if {$estimate eq ""} {
    return [dict create first $first estimate "" low 0 high 1e9 result $first reach ""]
  }
  set low [expr {floor([lindex $estimate 0] / 2.0)}]
  set high [expr {ceil([lindex $estimate 0] * 2.0)}]
  set result [fit $nets $low $high]
  return [dict create first $first estimate $estimate low $low high $high result $result \
    reach [solve $result $budget]]
}

# Nets driven by the spares' own masters come first. Where too few of them
# lie around the reach, every driver that has an equivalent among those
# masters is swapped to it, and the timer recomputes its arc on the
# extracted wire.
set fewest $::env(SPARE_REACH_NETS)
set drivers "x1 spare masters"
set normalised 0
set chosen [lsearch -all -inline -index 2 -regexp $candidates "^([join $legs |])\$"]
set nets [measure $chosen]
set derived [derive $nets $budget]
if {[dict get $derived result count] < $fewest} {
  set drivers "every driver, normalised to the x1 spare masters"
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate driver_pin load_pin master
    set cell [get_lib_cells */$master]
    foreach leg $legs {
      set leg_cell [get_lib_cells */$leg]
      if {$master eq $leg} {
        lappend chosen $candidate
        break
      }
      if {[sta::equiv_cells $cell $leg_cell]} {
        replace_cell [get_cells -of_objects [get_pins $driver_pin]] $leg_cell
        lappend chosen [lreplace $candidate 2 2 $leg]
        incr normalised
        break
      }
    }
  }
  set nets [measure $chosen]
  set derived [derive $nets $budget]
}
foreach key {first estimate low high result reach} {
  set $key [dict get $derived $key]
}

# JUDGEMENT
proc residual {result length delay} {
  return [expr {$delay - [dict get $result a] - [dict get $result b] * $length
    - [dict get $result c] * $length ** 2}]
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

set faults {}
set count [dict get $result count]
if {$count < $fewest} {
  lappend faults "$count nets from $low to $high um, fewer than $fewest"
}
if {$reach eq ""} {
  lappend faults "the fit from $low to $high um does not rise through $budget ps"
} else {
  lassign $reach reach_length reach_error
  if {$reach_length < $low || $reach_length > $high} {
    lappend faults [format "the reach of %.1f um lies outside the fitted lengths, %g to %g um" \
      $reach_length $low $high]
  }
  if {$reach_error > $::env(SPARE_REACH_ERROR) / 100.0 * $reach_length} {
    lappend faults [format "the reach's standard error of %.2f um is over %s%% of the reach" \
      $reach_error $::env(SPARE_REACH_ERROR)]
  }
}
if {![dict exists $result a]} {
  lappend faults "no fit from $low to $high um"
} elseif {[dict get $result r2] < $::env(SPARE_REACH_R2)} {
  lappend faults [format "length explains %.2f of the delay's variance, less than %s" \
    [dict get $result r2] $::env(SPARE_REACH_R2)]
}

# A curve that misses the trend leaves a quarter of the window off by more
# than three standard errors of its mean.
set quarters {}
set fitted {}
if {[dict exists $result a]} {
  foreach net $nets {
    lassign $net length delay master
    if {$length >= $low && $length <= $high} {
      lappend fitted [list $length [residual $result $length $delay] $master]
    }
  }
  set step [expr {($high - $low) / 4.0}]
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set from [expr {$low + $quarter * $step}]
    set to [expr {$quarter == 3 ? $high + 1e-6 : $from + $step}]
    set residuals [lmap net $fitted {
      if {[lindex $net 0] < $from || [lindex $net 0] >= $to} continue
      lindex $net 1
    }]
    set members [llength $residuals]
    set limit [expr {$members ? 3.0 * [dict get $result rms] / sqrt($members) : 0.0}]
    lappend quarters [list $from [expr {min($to, $high)}] $members [mean $residuals] $limit]
    if {$members >= 10 && abs([mean $residuals]) > $limit} {
      lappend faults [format "nets of %.1f to %.1f um sit %.1f ps off the fit" $from $to [mean $residuals]]
    }
  }
}

# REPORT
proc curve {result} {
  set b [dict get $result b]
  set c [dict get $result c]
  return [format "%.2f %s %.4f L %s %.6f L^2" [dict get $result a] [expr {$b < 0 ? "-" : "+"}] [expr {abs($b)}] \
    [expr {$c < 0 ? "-" : "+"}] [expr {abs($c)}]]
}

set out [open $::env(CHECK_REPORT) w]
puts $out "Reach of a spare leg at SS from the routed wires"
puts $out "design $design, parasitics $parasitics, clocks $::env(CHECK_CLOCKS)"
puts $out [format "grade %s, period %.1f ps, detour budget %.2f ps, %.2f ps a leg" \
  $::env(MRC_GRADE) $period [expr {$period / 10.0}] $budget]
puts $out "drivers: $drivers ([join $legs {, }]), $normalised swapped"
puts $out "routed nets of one driver and one cell load: [llength $candidates], [llength $nets] of them with such a driver"
if {$unrouted} {
  puts $out "nets of one driver and one cell load without wires: $unrouted"
}
puts $out ""
if {[dict exists $first a]} {
  puts $out [format "first fit, every length: %d nets, delay = %s ps, reach %s" [dict get $first count] \
    [curve $first] [expr {$estimate eq "" ? "none" : [format "%.1f um" [lindex $estimate 0]]}]]
}
if {[llength $fitted]} {
  set inside [lsort -real [lmap net $fitted { lindex $net 0 }]]
  puts $out [format "fit from %g to %g um: %d nets of %.1f to %.1f um" $low $high $count \
    [lindex $inside 0] [lindex $inside end]]
  puts $out [format "  delay = %s ps, rms residual %.1f ps, R2 %.3f" [curve $result] [dict get $result rms] \
    [dict get $result r2]]
}
if {$reach ne ""} {
  puts $out [format "reach %.1f um as the wire runs (standard error %.2f um)" {*}$reach]
}
puts $out ""
puts $out [format "%-16s %6s %12s %12s" "length, um" nets "residual ps" "limit ps"]
foreach quarter $quarters {
  puts $out [format "%6.1f to %6.1f %6d %12.2f %12.2f" {*}$quarter]
}

# The grid takes the pooled fit. A weaker driver's offset shows how far its
# own legs run from it.
puts $out ""
puts $out [format "%-22s %6s %12s" driver nets "residual ps"]
foreach leg $legs {
  set residuals [lmap net $fitted {
    if {[lindex $net 2] ne $leg} continue
    lindex $net 1
  }]
  if {[llength $residuals]} {
    puts $out [format "%-22s %6d %12.2f" $leg [llength $residuals] [mean $residuals]]
  }
}
puts $out ""
foreach fault $faults {
  puts $out "FAIL $fault"
}
puts $out [expr {[llength $faults] ? "spare reach: FAIL" : "spare reach: PASS"}]
close $out

set table [open [file join $::env(CHECK_RESULTS) nets.txt] w]
puts $table "length_um delay_ps driver_master driver_pin"
foreach net [lsort -real -index 0 $nets] {
  puts $table [format "%.3f %.2f %s %s" {*}$net]
}
close $table

set in [open $::env(CHECK_REPORT)]
puts -nonewline [read $in]
close $in
exit [expr {[llength $faults] ? 1 : 0}]
