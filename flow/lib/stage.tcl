namespace eval flow {}

# Options that only one tool takes are set by its hook, as a list for each
# command, and added where the command runs.
proc flow::tool_args {command} {
  if {[info exists ::tool_args($command)]} {
    return $::tool_args($command)
  }
  return {}
}

# NAMES
# A net named like an instance reads back from SPEF as that instance's pins
# and loses its parasitics, so it takes a suffix.
proc flow::rename_clashing_nets {} {
  set block [flow::block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "flow: $renamed nets renamed apart from instances"
}

# PORTS
# Every output leaves through a buffer that stands at its pin.
proc flow::buffer_bare_outputs {master} {
  set count 0
  foreach bterm [[flow::block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set name [$bterm getName]
    set label [regsub -all {[^A-Za-z0-9]} $name _]
    insert_buffer -net [$net getName] -buffer_cell $master -buffer_name port_buffer_$label \
      -net_name port_net_$label -location [list [flow::um [$box xMin]] [flow::um [$box yMin]]]
    incr count
  }
  puts "flow: $count outputs given a buffer"
}
