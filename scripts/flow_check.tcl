source flow/lib/flow.tcl
source flow/mrc/setup.tcl
flow::open_stage $::env(FLOW_CHECK_DB)
set block [flow::block]

# CONSTRAINTS
check_setup -verbose

# MACROS
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  puts "FAIL macro: the layout holds no macro"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "FAIL macro $name: placement status [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "FAIL macro $name: outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "FAIL macro $name: off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    puts "FAIL macro $name: turned to [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      puts "FAIL macro $name: overlaps [$other getName]"
    }
  }
}
puts "flow check: [llength $macros] macros checked"

# SUPPLIES
# Every supply pin must sit on a net of its own kind, and every supply net
# must be one connected grid.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_pins > 10} {
  puts "FAIL supply: [expr {$open_pins - 10}] more supply pins are not connected"
}

set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  if {[catch {check_power_grid -net [$net getName]} message]} {
    puts "FAIL supply [$net getName]: $message"
  }
}
if {!$supplies} {
  puts "FAIL supply: the layout has no supply net"
}
puts "flow check: $supplies supply nets checked"
puts "flow check: done"
