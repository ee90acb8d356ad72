# Hold repair pads ends that meet its margin narrowly unless told not to.
set ::tool_args(repair_hold) [list -hold_missed_only]
