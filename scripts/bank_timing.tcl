set here [file dirname [info script]]
set banks 18
set steps {address_to_request request_to_sram sram_to_read read_to_gather gather_to_sample}
array set corner_name {slow SS fast FF}
array set check {slow setup fast hold}

# TABLE
# A run without CHECK_CORNER joins the results of the two corner runs in
# CHECK_RESULTS, setup at SS and hold at FF, and judges them.
if {![info exists ::env(CHECK_CORNER)]} {
  foreach corner {slow fast} {
    set file [file join $::env(CHECK_RESULTS) $corner.txt]
    if {![file exists $file]} {
      error "bank timing: no results of the $corner_name($corner) run in $file"
    }
    set in [open $file]
    while {[gets $in line] >= 0} {
      switch -- [lindex $line 0] {
        run { set run($corner) [lrange $line 1 end] }
        slack {
          lassign $line - bank step slack start end
          set result($corner,$bank,$step) [list $slack $start $end]
        }
        default { error "bank timing: unread line in $file: $line" }
      }
    }
    close $in
    if {![info exists run($corner)]} {
      error "bank timing: $file does not name its run"
    }
  }

  set out [open $::env(CHECK_REPORT) w]
  puts $out "Crossbar steps bank by bank: worst setup slack at SS and hold slack at FF, in ps"
  foreach corner {slow fast} {
    set facts [lmap {key value} $run($corner) { string cat "$key $value" }]
    puts $out "$corner_name($corner) run: [join $facts {, }]"
  }
  puts $out ""
  puts $out "Steps: (a) address_to_request, (b) request_to_sram, (c) sram_to_read, (d) read_to_gather,"
  puts $out "(e) gather_to_sample. Slack through the SRAM, (b) and (c), rests on its typical-only view."
  puts $out "Every bank feeds the same lane gather registers, so (e) is alike in every row."
  puts $out ""
  set header [format %-5s bank]
  foreach step {a b c d e} {
    append header [format " %9s %9s" "setup_$step" "hold_$step"]
  }
  puts $out $header

  set faults 0
  for {set bank 0} {$bank < $banks} {incr bank} {
    set row [format %-5d $bank]
    foreach step $steps {
      foreach corner {slow fast} {
        if {![info exists result($corner,$bank,$step)]} {
          error "bank timing: the $corner_name($corner) run has no line for bank $bank $step"
        }
        lassign $result($corner,$bank,$step) slack start end
        if {$slack eq "none"} {
          append row [format " %9s" none]
          puts "FAIL bank $bank $step: no $check($corner) path at $corner_name($corner) ($start)"
          incr faults
          continue
        }
        append row [format " %9.1f" $slack]
        dict set distinct($corner,$step) $slack {}
        if {![info exists worst($corner,$step)] || $slack < [lindex $worst($corner,$step) 0]} {
          set worst($corner,$step) [list $slack $bank $start $end]
        }
        if {$slack < 0} {
          puts [format "FAIL bank %d %s: %s slack %.1f ps at %s" $bank $step $check($corner) $slack $corner_name($corner)]
          incr faults
        }
      }
    }
    puts $out $row
  }

  # worst of each step
  puts $out ""
  puts $out "Worst of each step, with its bank and path"
  foreach step $steps {
    foreach corner {slow fast} {
      if {[info exists worst($corner,$step)]} {
        lassign $worst($corner,$step) slack bank start end
        set where "bank $bank"
        if {[dict size $distinct($corner,$step)] == 1} {
          set where "every bank"
        }
        puts $out [format "%-18s %-5s %7.1f  %-10s  %s -> %s" $step $check($corner) $slack $where $start $end]
      }
    }
  }
  close $out

  puts "bank timing: $banks banks x [llength $steps] steps, setup at SS and hold at FF, $faults faults"
  if {$faults} {
    exit 1
  }
  puts "bank timing: PASS"
  exit 0
}

# ONE CORNER
# Each corner has a session of its own, because a second corner loaded beside
# the first can be given the clock latencies of the slow one.
source $here/../flow/lib/flow.tcl
source $here/../flow/mrc/setup.tcl

set corner $::env(CHECK_CORNER)
if {![info exists corner_name($corner)]} {
  error "bank timing: CHECK_CORNER is $corner, not slow or fast"
}
set corners [list $corner]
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
# CHECK_SPEF may hold %s for the corner's tag (SS or FF), as the sign-off run
# names its files. Without it the placement gives an estimate.
if {$::env(CHECK_SPEF) ne ""} {
  set parasitics [format $::env(CHECK_SPEF) $corner_name($corner)]
  read_spef $parasitics
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
    error "bank timing: no annotation count in: $annotation"
  }
  # A driver that is only partly annotated means a SPEF of another layout.
  if {$partial} {
    error "bank timing: $parasitics does not match $design ($partial nets partly annotated)"
  }
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "bank timing: $corner_name($corner) with parasitics $parasitics"

# REGISTERS
# Data pins of the registers and the enables of their leaf clock gates
# (capture_pins).
source $here/crossbar.tcl

set lane_address [get_cells -quiet {lane[*].u_lane.u_fetch.rd_*}]
set gather [get_cells -quiet {u_crossbar.gather[*].word*}]
set gather_pins [capture_pins $gather]
set sample_pins [capture_pins [get_cells -quiet {lane[*].u_lane.u_fetch.sample*}]]

# SLACK
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set results [file join $::env(CHECK_RESULTS) $corner.txt]
file mkdir [file dirname $results]
set out [open $results w]
puts $out [list run design $design clocks $::env(CHECK_CLOCKS) parasitics $parasitics]

for {set bank 0} {$bank < $banks} {incr bank} {
  set prefix "u_crossbar.bank\[$bank\]"
  set request [get_cells -quiet "$prefix.request_*"]
  set ram [get_cells -quiet "$prefix.u_bank.u_ram"]
  set read [get_cells -quiet "$prefix.read_*"]
  set ram_pins {}
  foreach pattern {addr_in* wd_in* we_in ce_in} {
    set pins [get_pins -quiet "$prefix.u_bank.u_ram/$pattern"]
    if {![llength $pins]} {
      set ram_pins {}
      break
    }
    lappend ram_pins {*}$pins
  }
  set ends [list \
    address_to_request [list $lane_address [capture_pins $request]] \
    request_to_sram [list $request $ram_pins] \
    sram_to_read [list $ram [capture_pins $read]] \
    read_to_gather [list $read $gather_pins] \
    gather_to_sample [list $gather $sample_pins]]

  foreach step $steps {
    lassign [dict get $ends $step] from to
    if {![llength $from] || ![llength $to]} {
      puts $out [list slack $bank $step none "the registers match nothing" -]
      continue
    }
    set worst {}
    foreach path [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
      }
    }
    if {$worst eq ""} {
      puts $out [list slack $bank $step none "no path between the registers" -]
    } else {
      puts $out [list slack $bank $step {*}$worst]
    }
  }
}
close $out
puts "bank timing: $corner_name($corner) slack of $banks banks in $results"
