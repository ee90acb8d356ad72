# The slew at each bank's clock pin at TT, held to sign-off's bar for ASAP7
# clock pins (60 ps at typical). Sign-off holds the registers' clock pins to
# it but leaves the macros' out, so this check stands in for the 18 bank
# pins. Each bank's clock driver, its distance from the pin and the pins it
# drives are reported too. Every fault prints a FAIL line and the run ends
# with status 1; a figure that cannot be taken is an error.
#
# CHECK_DESIGN  a database with the clock tree built
# CHECK_SDC     the functional constraints
# CHECK_SPEF    extracted parasitics (%s stands for the corner's tag, TT);
#               empty: estimated from the placement
# CHECK_REPORT  the report to write
# CHECK_LIMIT   the bar in ps
set here [file dirname [info script]]
source $here/../flow/lib/flow.tcl
source $here/../flow/mrc/setup.tcl
source $here/crossbar.tcl

# The typical corner's Liberty, in the flavors and groups of the slow one.
set corners {typical}
set libs(typical) [lmap lib $libs(slow) { string map {_SS_ _TT_} $lib }]
foreach lib $libs(typical) {
  if {![file exists $lib]} {
    error "bank clock: no Liberty $lib"
  }
}
flow::read_libraries

set design $::env(CHECK_DESIGN)
read_db $design
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) ne ""} {
  set parasitics [format $::env(CHECK_SPEF) TT]
  read_spef $parasitics
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial} {
    error "bank clock: $parasitics does not annotate $design fully: $annotation"
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

set limit $::env(CHECK_LIMIT)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
}

set banks [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $bank_master"] { get_full_name $cell }]]
if {[llength $banks] != 18} {
  error "bank clock: [llength $banks] banks in $design, not 18"
}
set out [open $::env(CHECK_REPORT) w]
puts $out "Bank clock pins at TT: slew against $limit ps, in ps; distances in um"
puts $out "Design $design, parasitics $parasitics"
puts $out ""
puts $out [format "%-38s %6s %6s  %-40s %5s %5s" pin slew arrive driver pins dist]
set faults 0
set worst 0
foreach name $banks {
  set pin [get_pins $name/clk]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set arrival [get_property $pin arrival_max_rise]
  if {$slew eq "" || $arrival eq ""} {
    error "bank clock: no slew or arrival at $name/clk"
  }
  set iterm [[$block findInst $name] findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "bank clock: $name/clk is not connected"
  }
  set driver [net_driver $net]
  lassign [center [$iterm getBBox]] px py
  lassign [center [$driver getBBox]] dx dy
  puts $out [format "%-38s %6.1f %6.1f  %-40s %5d %5.1f" $name/clk $slew $arrival \
    "[$driver getName] [[$driver getMaster] getName]" [expr {[llength [$net getITerms]] - 1}] \
    [expr {abs($px - $dx) + abs($py - $dy)}]]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $limit} {
    puts [format "FAIL %s/clk: slew %.1f ps at TT, over %s ps" $name $slew $limit]
    incr faults
  }
}
close $out
puts [format "bank clock: 18 bank clock pins, worst slew %.1f ps at TT against %s ps, %d over" $worst $limit $faults]
if {$faults} {
  exit 1
}
puts "bank clock: PASS"
