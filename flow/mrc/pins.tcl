# PIN SIDES
# Pins follow the data flow: capture enters on the west and the soft output
# leaves on the east, both level with the logic band. The AHB, clocks, core
# reset and scan come from the south, with the clocks at the centre.
#
# Both speed grades take the places that the pin placer found under these
# rules for the 1.0625 GHz grade, and move the scan ports after stitching to
# where that layout put them, at the foot of each chain's end. The two layouts
# so share their pins.
source $here/pin_positions.tcl
dict for {name place} $pin_places {
  flow::place_pin $name $place
}
foreach bterm [[flow::block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    error "pins: [$bterm getName] has no place in pin_positions.tcl"
  }
}
