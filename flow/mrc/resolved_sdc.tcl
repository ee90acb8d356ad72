set here [file dirname [info script]]
source $here/../lib/flow.tcl
source $here/setup.tcl

# RESOLVED CONSTRAINTS OF ONE MODE AND CORNER
# The mode's constraints count every port budget from the mean clock arrival
# at the registers, through a helper that picks, once the tree is built, the
# register clock pin nearest that mean as the budget's reference pin. A top
# has neither the helper nor the layout to pick from, so the views hold each
# mode's constraints as the timer applied them to the final layout, one file a
# corner, with each reference pin written out and nothing sourced.
#
# RESOLVED_SIDE=write reads the final database with sign-off's parasitics
# and the mode's constraints, writes the resolved file, and writes the worst
# setup and hold slack of every port and clock group on the delivered
# parasitics. RESOLVED_SIDE=read starts a session
# without the helper, reads the delivered netlist, parasitics and the resolved
# file alone, and fails unless the file reads without a warning, sources
# nothing and gives every figure of the write side again, and unless each
# clock's reference pin lies within a picosecond of the one that sign-off's
# run picked on the same layout.
set corner $::env(VIEWS_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set corners [list $corner]
set mode $::env(RESOLVED_MODE)
set side $::env(RESOLVED_SIDE)
set resolved $::env(FLOW_OUT)/${block}_${mode}_$tag.sdc
set figures_file $::env(FLOW_OUT)/resolved_${mode}_$tag.tsv

# FIGURES
# Worst setup (max) and hold (min) slack in ps of the paths from each input,
# to each output and in each path group; "-" where no path is constrained.
# Ports named in skip are left out.
proc worst_slack {args} {
  set worst -
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "-" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "-" ? "-" : [format %.3f $worst]}]
}

proc timing_figures {skip} {
  set found {}
  foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
    if {$port in $skip} continue
    set direction [get_property [get_ports $port] direction]
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach delay {max min} {
      dict set found "port $port $delay" [worst_slack $from_to [get_ports $port] -path_delay $delay]
    }
  }
  foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
      set group [get_name [get_property $end endpoint_clock]]
      set slack [format %.3f [expr {[$end slack] * 1e12}]]
      if {![dict exists $found "group $group $delay"] || $slack < [dict get $found "group $group $delay"]} {
        dict set found "group $group $delay" $slack
      }
    }
  }
  return $found
}

proc helper_loaded {} {
  return [expr {[llength [info commands ::at_mean_arrival]] || [namespace exists ::clock_arrival]}]
}

# The helper picks its pins on sign-off's extraction of this corner, as the
# sign-off run did; the figures are then timed on the delivered parasitics,
# which the read side reads too.
if {$side eq "write"} {
  set ::clock_tree_built 1
  flow::start
  flow::read_libraries
  read_db $::env(FLOW_IN)
  if {![file exists $::env(RESOLVED_PICK_SPEF)]} {
    error "resolved_sdc: sign-off's parasitics $::env(RESOLVED_PICK_SPEF) are missing"
  }
  read_spef $::env(RESOLVED_PICK_SPEF)
  read_sdc $sdc
  set_cmd_units -time ps
  if {![helper_loaded]} {
    error "resolved_sdc: the mode's constraints did not load the arrival helper, so nothing was resolved"
  }

  # The writer's own first comment lines give way to a header of this flow.
  write_sdc -digits 6 $resolved.raw
  set in [open $resolved.raw]
  set text [read $in]
  close $in
  file delete $resolved.raw
  set body [join [lsearch -all -inline -not [split $text \n] "# generated-by:*"] \n]
  set out [open $resolved w]
  puts $out "# Constraints of mode $mode at corner $tag for grade $::env(MRC_GRADE) of $block, in ps and fF."
  puts $out "# Written by flow/mrc/resolved_sdc.tcl from the final database and sign-off's parasitics, with"
  puts $out "# each port budget counted from the register clock pin whose arrival lies nearest the mean clock"
  puts $out "# arrival at the registers. The file sources nothing."
  puts -nonewline $out $body
  close $out

  set references [regexp -all -- {-reference_pin} $body]
  set delays [regexp -all -line -- {^set_(input|output)_delay } $body]
  puts "resolved_sdc: $mode $tag: $delays port delays, $references with a reference pin"
  if {$delays == 0 || $references != $delays} {
    error "resolved_sdc: $mode $tag: [expr {$delays - $references}] of $delays port delays have no reference pin"
  }

  # The supply ports of the database are not in the netlist.
  set skip {}
  foreach term [[flow::block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend skip [$term getName]
    }
  }
  read_spef $::env(VIEWS_SPEF)
  set out [open $figures_file w]
  dict for {key value} [timing_figures $skip] {
    puts $out "$key\t$value"
  }
  close $out
  puts "resolved_sdc: $mode $tag: written $resolved"
  exit
}

# READ BACK
# The delivered netlist and parasitics, and the resolved file, with no helper.
if {$side ne "read"} {
  error "RESOLVED_SIDE must be write or read, not $side"
}
set in [open $resolved]
set text [read $in]
close $in
if {[regexp -line -- {^\s*source\s} $text]} {
  error "resolved_sdc: $resolved sources a file"
}
flow::start
flow::read_lefs
flow::read_libraries
read_verilog $::env(RESOLVED_NETLIST)
link_design $block
read_spef $::env(VIEWS_SPEF)
if {[helper_loaded]} {
  error "resolved_sdc: the arrival helper is loaded before the resolved file is read"
}
puts "resolved_sdc: reading $resolved"
read_sdc $resolved
puts "resolved_sdc: read $resolved"
if {[helper_loaded]} {
  error "resolved_sdc: reading $resolved loaded the arrival helper"
}
set_cmd_units -time ps

set expected {}
set in [open $figures_file]
foreach line [split [read -nonewline $in] \n] {
  lassign [split $line \t] key value
  dict set expected $key $value
}
close $in
set found [timing_figures {}]
set differ 0
foreach key [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set want [expr {[dict exists $expected $key] ? [dict get $expected $key] : "absent"}]
  set got [expr {[dict exists $found $key] ? [dict get $found $key] : "absent"}]
  if {$want ne $got} {
    incr differ
    if {$differ <= 20} {
      puts "resolved_sdc: $mode $tag: $key: $got with the resolved file, $want with the mode's constraints"
    }
  }
}
puts "resolved_sdc: $mode $tag: [dict size $expected] figures, $differ differ"
if {$differ} {
  error "resolved_sdc: $mode $tag: the resolved file does not give the figures of the mode's constraints"
}

# OFFSET FROM SIGN-OFF
# Sign-off resolves the same budgets in a session of its own, where the
# timer's own rounding may pick another register close to the mean. For
# each clock, the mean of the early and late arrival at this file's reference
# pin and at sign-off's, both timed here, must lie within offset_limit.
set offset_limit 1.0
proc reference_pins {file} {
  set in [open $file]
  set pins {}
  foreach line [split [read $in] \n] {
    if {[regexp -- {-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set pins $clock $pin 1
    }
  }
  close $in
  return [dict map {clock names} $pins { dict keys $names }]
}

proc mean_arrival {name} {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "resolved_sdc: reference pin $name is not in the netlist"
  }
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

set signoff_sdc $::env(RESOLVED_SIGNOFF_SDC)
if {![file exists $signoff_sdc]} {
  error "resolved_sdc: sign-off's constraints as read, $signoff_sdc, are missing"
}
set ours [reference_pins $resolved]
set theirs [reference_pins $signoff_sdc]
if {[lsort [dict keys $ours]] ne [lsort [dict keys $theirs]]} {
  error "resolved_sdc: $mode $tag: budgets count from clocks [dict keys $ours] here and [dict keys $theirs] at sign-off"
}
set worst 0.0
dict for {clock pins} $ours {
  foreach pin $pins {
    foreach other [dict get $theirs $clock] {
      set offset [expr {abs([mean_arrival $pin] - [mean_arrival $other])}]
      puts [format "resolved_sdc: %s %s: %s counts from %s, sign-off from %s, %.3f ps apart" \
        $mode $tag $clock $pin $other $offset]
      set worst [expr {max($worst, $offset)}]
    }
  }
}
if {$worst > $offset_limit} {
  error [format "resolved_sdc: %s %s: a reference pin lies %.3f ps from sign-off's, over %.1f ps" \
    $mode $tag $worst $offset_limit]
}
puts "resolved_sdc: $mode $tag: pass"
