# PIN SIDES
# Pins follow the data flow: capture enters on the west and the soft output
# leaves on the east, both level with the logic band. The AHB, clocks, core
# reset and scan come from the south, with the clocks at the centre.
set band_top [expr {$lowest_bank - $bank_halo}]
set ports {}
foreach bterm [[flow::block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}
set west [lsearch -all -inline -glob $ports cap_*]
set east [lsearch -all -inline -glob $ports so_*]
set clocks [lsearch -all -inline -regexp $ports {^(clk|hclk|rst_n)$}]
set south {}
foreach port $ports {
  if {$port ni $west && $port ni $east && $port ni $clocks} {
    lappend south $port
  }
}

set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names $west -region left:$core_margin-$band_top
set_io_pin_constraint -pin_names $east -region right:$core_margin-$band_top
set_io_pin_constraint -pin_names $clocks -region bottom:[expr {$middle - 5}]-[expr {$middle + 5}]
set_io_pin_constraint -pin_names $south -region bottom:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance $core_margin
