# The router's tree builder spends skew on timing unless a limit bounds it,
# and takes the slew aim at the register pins as an option of its own.
set ::tool_args(clock_tree_synthesis) [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]

# Hold repair pads ends that meet its margin narrowly unless told not to.
set ::tool_args(repair_hold) [list -hold_missed_only]
