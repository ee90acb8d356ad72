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
# The spare's own delay at no wire is the fix's logic, needed at any
# distance, so only the rise of a leg's delay with its length counts.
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

# NORMALISATION
# Few nets of the x1 masters run as long as the reach. Every driver that has
# an equivalent among them is swapped to it in this session, and the timer
# recomputes its arc on the extracted wire of the layout.
set leg_cells {}
foreach leg $legs {
  dict set leg_cells $leg [get_lib_cells */$leg]
}
set equivalents {}
set chosen {}
set native 0
set normalised 0
foreach candidate $candidates {
  lassign $candidate driver_pin load_pin master length
  if {![dict exists $equivalents $master]} {
    set match ""
    if {$master in $legs} {
      set match $master
    } else {
      set cell [get_lib_cells */$master]
      dict for {leg leg_cell} $leg_cells {
        if {[sta::equiv_cells $cell $leg_cell]} {
          set match $leg
          break
        }
      }
    }
    dict set equivalents $master $match
  }
  set leg [dict get $equivalents $master]
  if {$leg eq ""} continue
  if {$leg eq $master} {
    lappend chosen [list $driver_pin $load_pin $leg $length native]
    incr native
  } else {
    replace_cell [get_cells -of_objects [get_pins $driver_pin]] [dict get $leg_cells $leg]
    lappend chosen [list $driver_pin $load_pin $leg $length $master]
    incr normalised
  }
}

# A swap must leave the extracted parasitics in place.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial} {
  error "spare reach: the driver swaps left nets partly annotated"
}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+/\S+)\s*$} $line -> pin] && [lsearch -exact -index 0 $chosen $pin] >= 0} {
    error "spare reach: the swapped driver $pin lost its parasitics"
  }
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

set nets {}
set measured_native 0
set measured_normalised 0
foreach candidate $chosen {
  lassign $candidate driver_pin load_pin leg length origin
  set driver [get_pins -quiet $driver_pin]
  set load [get_pins -quiet $load_pin]
  if {![llength $driver] || ![llength $load]} continue
  lassign [edge_delays [get_timing_edges -to $driver]] arc_rise arc_fall
  lassign [edge_delays [get_timing_edges -from $driver -to $load]] wire_rise wire_fall
  if {$arc_rise == 0 || $arc_fall == 0} continue
  lappend nets [list $length [expr {max($arc_rise + $wire_rise, $arc_fall + $wire_fall)}] $leg $origin $driver_pin]
  if {$origin eq "native"} {
    incr measured_native
  } else {
    incr measured_normalised
  }
}

# FIT
# Least squares of delay = a + b*L + c*L^2 over the nets from low to high um.
# Each master takes its own a, because the AO22 and XOR2 legs start some
# 25 ps above the inverter's and nearly every leg past 20 um is an
# inverter's, so one pooled a would flatten the rise. The rise b*L + c*L^2
# is shared.
proc fit {nets low high} {
  set inside [lmap net $nets {
    if {[lindex $net 0] < $low || [lindex $net 0] > $high} continue
    set net
  }]
  set masters [lsort -unique [lmap net $inside { lindex $net 2 }]]
  set size [expr {[llength $masters] + 2}]
  set normal [lrepeat $size [lrepeat $size 0.0]]
  set moments [lrepeat $size 0.0]
  set total 0.0
  set squares 0.0
  foreach net $inside {
    lassign $net length delay master
    set row [lrepeat $size 0.0]
    lset row [lsearch -exact $masters $master] 1.0
    lset row end-1 $length
    lset row end [expr {$length * $length}]
    for {set i 0} {$i < $size} {incr i} {
      set x [lindex $row $i]
      if {$x == 0} continue
      lset moments $i [expr {[lindex $moments $i] + $x * $delay}]
      for {set j 0} {$j < $size} {incr j} {
        lset normal $i $j [expr {[lindex $normal $i $j] + $x * [lindex $row $j]}]
      }
    }
    set total [expr {$total + $delay}]
    set squares [expr {$squares + $delay * $delay}]
  }
  set count [llength $inside]
  if {$count <= $size} {
    return [dict create count $count]
  }
  set inverse [invert $normal]
  if {$inverse eq ""} {
    return [dict create count $count]
  }
  set coefficients [lmap row $inverse {
    set sum 0.0
    foreach x $row moment $moments {
      set sum [expr {$sum + $x * $moment}]
    }
    set sum
  }]
  set own {}
  foreach master $masters a [lrange $coefficients 0 end-2] {
    dict set own $master $a
  }
  set b [lindex $coefficients end-1]
  set c [lindex $coefficients end]
  # The spread of the delay grows with length, so the standard errors are
  # taken from each net's own residual, not from the pooled variance.
  set residual 0.0
  set own_spread [lrepeat [llength $masters] 0.0]
  set rise_spread {{0.0 0.0} {0.0 0.0}}
  foreach net $inside {
    lassign $net length delay master
    set error [expr {$delay - [dict get $own $master] - $b * $length - $c * $length ** 2}]
    set residual [expr {$residual + $error ** 2}]
    set index [lsearch -exact $masters $master]
    set weights [lmap row $inverse {
      expr {[lindex $row $index] + [lindex $row end-1] * $length + [lindex $row end] * $length ** 2}
    }]
    for {set k 0} {$k < [llength $masters]} {incr k} {
      lset own_spread $k [expr {[lindex $own_spread $k] + ($error * [lindex $weights $k]) ** 2}]
    }
    foreach i {0 1} {
      foreach j {0 1} {
        lset rise_spread $i $j [expr {[lindex $rise_spread $i $j]
          + $error ** 2 * [lindex $weights end-[expr {1 - $i}]] * [lindex $weights end-[expr {1 - $j}]]}]
      }
    }
  }
  set spread [expr {$squares - $total * $total / $count}]
  set errors {}
  foreach master $masters value $own_spread {
    dict set errors $master [expr {sqrt($value)}]
  }
  return [dict create count $count own $own own_error $errors b $b c $c \
    rms [expr {sqrt($residual / ($count - $size))}] r2 [expr {$spread > 0 ? 1.0 - $residual / $spread : 0.0}] \
    rise_covariance $rise_spread]
}

# Gauss-Jordan with partial pivoting, or nothing for a singular matrix.
proc invert {matrix} {
  set size [llength $matrix]
  set rows {}
  for {set i 0} {$i < $size} {incr i} {
    set unit [lrepeat $size 0.0]
    lset unit $i 1.0
    lappend rows [concat [lindex $matrix $i] $unit]
  }
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set i $column} {$i < $size} {incr i} {
      if {abs([lindex $rows $i $column]) > abs([lindex $rows $pivot $column])} {
        set pivot $i
      }
    }
    if {abs([lindex $rows $pivot $column]) < 1e-12} {
      return ""
    }
    set swap [lindex $rows $pivot]
    lset rows $pivot [lindex $rows $column]
    lset rows $column [lmap x $swap { expr {$x / [lindex $swap $column]} }]
    set unit [lindex $rows $column]
    for {set i 0} {$i < $size} {incr i} {
      if {$i == $column} continue
      set factor [lindex $rows $i $column]
      if {$factor == 0} continue
      lset rows $i [lmap x [lindex $rows $i] y $unit { expr {$x - $factor * $y} }]
    }
  }
  return [lmap row $rows { lrange $row $size end }]
}

# The shortest length at which the rise b*L + c*L^2 reaches the budget, with
# its standard error, or nothing.
proc solve {result budget} {
  if {![dict exists $result b]} {
    return ""
  }
  set b [dict get $result b]
  set c [dict get $result c]
  set lengths {}
  if {abs($c) < 1e-12} {
    if {$b > 0} {
      lappend lengths [expr {$budget / $b}]
    }
  } else {
    set discriminant [expr {$b * $b + 4.0 * $c * $budget}]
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
  set gradient [list $best [expr {$best * $best}]]
  set spread 0.0
  foreach row {0 1} {
    foreach column {0 1} {
      set spread [expr {$spread + [lindex $gradient $row] * [lindex [dict get $result rise_covariance] $row $column]
        * [lindex $gradient $column]}]
    }
  }
  set error [expr {sqrt($spread) / ($b + 2.0 * $c * $best)}]
  return [list $best $error]
}

# REACH
# A first fit over every length finds the region. The reach comes from a
# second fit from no wire to twice the first estimate, so the short nets pin
# each master's a and the curve runs well past the reach.
set first [fit $nets 0 1e9]
set estimate [solve $first $budget]
set low 0
set high [expr {$estimate eq "" ? 1e9 : ceil(2.0 * [lindex $estimate 0])}]
set result [fit $nets $low $high]
set reach [solve $result $budget]

# JUDGEMENT
proc residual {result net} {
  lassign $net length delay master
  return [expr {$delay - [dict get $result own $master] - [dict get $result b] * $length
    - [dict get $result c] * $length ** 2}]
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

set fitted {}
if {[dict exists $result b]} {
  foreach net $nets {
    if {[lindex $net 0] >= $low && [lindex $net 0] <= $high} {
      lappend fitted [linsert $net 2 [residual $result $net]]
    }
  }
}
set longest [tcl::mathfunc::max 0.0 {*}[lmap net $fitted { lindex $net 0 }]]

set faults {}
set fewest $::env(SPARE_REACH_NETS)
if {![dict exists $result b]} {
  lappend faults "no fit from $low to $high um"
} elseif {$reach eq ""} {
  lappend faults "the fit from $low to $high um does not rise through $budget ps"
} else {
  lassign $reach reach_length reach_error
  set far [llength [lmap net $fitted {
    if {[lindex $net 0] < $reach_length / 2.0} continue
    set net
  }]]
  if {$far < $fewest} {
    lappend faults [format "%d nets of %.1f um or more, fewer than %d" $far [expr {$reach_length / 2.0}] $fewest]
  }
  if {$longest < 1.5 * $reach_length} {
    lappend faults [format "the reach of %.1f um is not covered to 1.5 times by the fitted lengths, up to %.1f um" \
      $reach_length $longest]
  }
  if {$reach_error > $::env(SPARE_REACH_ERROR) / 100.0 * $reach_length} {
    lappend faults [format "the reach's standard error of %.2f um is over %s%% of the reach" \
      $reach_error $::env(SPARE_REACH_ERROR)]
  }
}
if {[dict exists $result b] && [dict get $result r2] < $::env(SPARE_REACH_R2)} {
  lappend faults [format "the fit explains %.2f of the delay's variance, less than %s" \
    [dict get $result r2] $::env(SPARE_REACH_R2)]
}

# A curve that misses the trend leaves a quarter of the window off by more
# than three standard errors of its mean, each from the quarter's own spread.
set quarters {}
if {[llength $fitted]} {
  set step [expr {($high - $low) / 4.0}]
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set from [expr {$low + $quarter * $step}]
    set to [expr {$quarter == 3 ? $high + 1e-6 : $from + $step}]
    set residuals [lmap net $fitted {
      if {[lindex $net 0] < $from || [lindex $net 0] >= $to} continue
      lindex $net 2
    }]
    set members [llength $residuals]
    set limit 0.0
    if {$members > 1} {
      set average [mean $residuals]
      set squares [tcl::mathop::+ 0.0 {*}[lmap value $residuals { expr {($value - $average) ** 2} }]]
      set limit [expr {3.0 * sqrt($squares / ($members - 1)) / sqrt($members)}]
    }
    lappend quarters [list $from [expr {min($to, $high)}] $members [mean $residuals] $limit]
    if {$members >= 10 && abs([mean $residuals]) > $limit} {
      lappend faults [format "nets of %.1f to %.1f um sit %.1f ps off the fit" $from $to [mean $residuals]]
    }
  }
}

# REPORT
set out [open $::env(CHECK_REPORT) w]
puts $out "Reach of a spare leg at SS from the routed wires"
puts $out "design $design, parasitics $parasitics, clocks $::env(CHECK_CLOCKS)"
puts $out [format "grade %s, period %.1f ps, detour budget %.2f ps, %.2f ps of rise a leg" \
  $::env(MRC_GRADE) $period [expr {$period / 10.0}] $budget]
puts $out "routed nets of one driver and one cell load: [llength $candidates]"
puts $out "measured legs: $measured_native native x1, $measured_normalised normalised to x1"
if {$unrouted} {
  puts $out "nets of one driver and one cell load without wires: $unrouted"
}
puts $out ""
if {[dict exists $first b]} {
  puts $out [format "first fit, every length: %d nets, rise %.4f L %+.6f L^2 ps, reach %s" [dict get $first count] \
    [dict get $first b] [dict get $first c] [expr {$estimate eq "" ? "none" : [format "%.1f um" [lindex $estimate 0]]}]]
}
if {[llength $fitted]} {
  set inside_native [llength [lsearch -all -index 4 $fitted native]]
  puts $out [format "fit from %g to %g um: %d nets of %.1f to %.1f um, %d native, %d normalised" $low $high \
    [llength $fitted] [tcl::mathfunc::min {*}[lmap net $fitted { lindex $net 0 }]] $longest $inside_native \
    [expr {[llength $fitted] - $inside_native}]]
  puts $out [format "  delay = a + %.4f L %+.6f L^2 ps, rms residual %.1f ps, R2 %.3f" [dict get $result b] \
    [dict get $result c] [dict get $result rms] [dict get $result r2]]
  set own [dict values [dict get $result own]]
  puts $out [format "  a, the cell's own delay left to the fix's logic, %.1f to %.1f ps by master" \
    [tcl::mathfunc::min {*}$own] [tcl::mathfunc::max {*}$own]]
}
if {$reach ne ""} {
  puts $out [format "reach %.1f um as the wire runs (standard error %.2f um)" {*}$reach]
}
puts $out ""
puts $out [format "%-16s %6s %12s %12s" "length, um" nets "residual ps" "limit ps"]
foreach quarter $quarters {
  puts $out [format "%6.1f to %6.1f %6d %12.2f %12.2f" {*}$quarter]
}

# Each master's own delay, and how far the swapped drivers sit from the
# native ones on the shared rise.
if {[llength $fitted]} {
  puts $out ""
  puts $out [format "%-22s %6s %8s %8s %10s %12s" driver nets a_ps error longest_um normalised_ps]
  foreach leg $legs {
    set members [lsearch -all -inline -index 3 $fitted $leg]
    if {![llength $members]} continue
    set swapped [lmap net $members {
      if {[lindex $net 4] eq "native"} continue
      lindex $net 2
    }]
    puts $out [format "%-22s %6d %8.2f %8.2f %10.1f %12s" $leg [llength $members] [dict get $result own $leg] \
      [dict get $result own_error $leg] \
      [tcl::mathfunc::max {*}[lmap net $members { lindex $net 0 }]] \
      [if {[llength $swapped]} { format %.2f [mean $swapped] } else { list - }]]
  }
}
puts $out ""
foreach fault $faults {
  puts $out "FAIL $fault"
}
puts $out [expr {[llength $faults] ? "spare reach: FAIL" : "spare reach: PASS"}]
close $out

set table [open [file join $::env(CHECK_RESULTS) nets.txt] w]
puts $table "length_um delay_ps driver_master origin driver_pin"
foreach net [lsort -real -index 0 $nets] {
  puts $table [format "%.3f %.2f %s %s %s" {*}$net]
}
close $table

set in [open $::env(CHECK_REPORT)]
puts -nonewline [read $in]
close $in
exit [expr {[llength $faults] ? 1 : 0}]
