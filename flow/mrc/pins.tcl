# PIN SIDES
# Pins follow the data flow: capture enters on the west and the soft output
# leaves on the east, both level with the logic band. The AHB, clocks, core
# reset and scan come from the south, with the clocks at the centre.
#
# Both speed grades take the places that the pin placer found under these
# rules for the 1.0625 GHz grade, with each scan port at the foot of its
# chain's end in that layout, so that the two layouts share their pins.
source $here/pin_positions.tcl
foreach bterm [[flow::block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} {
    error "pins: [$bterm getName] has no place in pin_positions.tcl"
  }
}
