# Procedures that the crossbar's checks and reports share.

# Data pins of the registers, and the enable of the clock gate that synthesis
# put on their clock pin, since a load enable is part of a step.
proc capture_pins {cells} {
  set pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
  foreach clock [get_pins -quiet -of_objects $cells -filter "lib_pin_name == CLK"] {
    set driver [get_pins -of_objects [get_nets -of_objects $clock] -filter "direction == output"]
    set gate [get_cells -of_objects $driver]
    if {[get_property [get_lib_cells -of_objects $gate] is_clock_gate]} {
      lappend pins {*}[get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    }
  }
  return [lsort -unique $pins]
}

# The instance that drives a database net; an error names the net if none does.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on net [$net getName]"
}
