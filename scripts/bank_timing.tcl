set here [file dirname [info script]]
source $here/../flow/lib/flow.tcl
source $here/../flow/mrc/setup.tcl

# DESIGN
# A database of the router, or a DEF with the kit's LEFs.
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

# PARASITICS
# Extracted ones where a SPEF is given, with %s standing for the corner;
# otherwise estimated from the placement.
if {$::env(CHECK_SPEF) ne ""} {
  foreach corner $corners {
    read_spef -corner $corner [format $::env(CHECK_SPEF) $corner]
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# PATH GROUPS
# The four register stages of the read path of the specification (Read
# latency), each from its launching registers to the capture pins of the next.
proc bank_groups {bank} {
  set prefix "u_crossbar.bank\[$bank\]"
  set lane_address [get_cells {lane[*].u_lane.u_fetch.rd_*}]
  set request [get_cells "$prefix.request_*"]
  set ram [get_cells "$prefix.u_bank.u_ram"]
  set read [get_cells "$prefix.read_*"]
  return [list \
    address_to_request [list $lane_address [get_pins "$prefix.request_*/D"]] \
    request_to_sram [list $request [get_pins -of_objects $ram -filter "direction == input"]] \
    sram_to_read [list $ram [get_pins "$prefix.read_*/D"]] \
    read_to_gather [list $read [get_pins {u_crossbar.gather[*].word*/D}]]]
}

# Worst slack of the paths between the two sets, or "none" where there is no path.
proc worst_slack {from to delay corner} {
  set paths [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner -group_path_count 1]
  if {![llength $paths]} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

# TABLE
set banks 18
set checks {setup max slow setup max fast hold min slow hold min fast}
array set corner_name {slow SS fast FF}
set out [open $::env(CHECK_REPORT) w]
set header [format "%-5s %-20s" bank group]
foreach {check delay corner} $checks {
  append header [format " %12s" "${check}_$corner_name($corner)"]
}
puts $out "Crossbar paths bank by bank, slack in ps"
puts $out "design $design, clocks $::env(CHECK_CLOCKS), parasitics [expr {$::env(CHECK_SPEF) ne {} ? {extracted} : {estimated}}]"
puts $out $header

set faults 0
array set worst {}
for {set bank 0} {$bank < $banks} {incr bank} {
  foreach {group ends} [bank_groups $bank] {
    lassign $ends from to
    set row [format "%-5d %-20s" $bank $group]
    foreach {check delay corner} $checks {
      set slack [worst_slack $from $to $delay $corner]
      if {$slack eq "none"} {
        append row [format " %12s" none]
        puts "FAIL bank $bank $group: no $check path at $corner_name($corner)"
        incr faults
        continue
      }
      append row [format " %12.1f" $slack]
      set key $group,$check,$corner
      if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
        set worst($key) [list $slack $bank]
      }
      if {$slack < 0} {
        puts [format "FAIL bank %d %s: %s slack %.1f ps at %s" $bank $group $check $slack $corner_name($corner)]
        incr faults
      }
    }
    puts $out $row
  }
}

# SUMMARY
puts $out ""
puts $out "Worst of each group, with its bank"
foreach group {address_to_request request_to_sram sram_to_read read_to_gather} {
  set row [format "%-26s" $group]
  foreach {check delay corner} $checks {
    if {[info exists worst($group,$check,$corner)]} {
      lassign $worst($group,$check,$corner) slack bank
      append row [format " %12s" [format "%.1f (%d)" $slack $bank]]
    } else {
      append row [format " %12s" none]
    }
  }
  puts $out $row
}
close $out

puts "bank timing: [expr {$banks * 4}] path groups at [llength $corners] corners, $faults faults"
if {$faults} {
  exit 1
}
puts "bank timing: PASS"
