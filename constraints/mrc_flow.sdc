source [file join [file dirname [info script]] mrc_base.sdc]

# SCAN ENABLE
# scan_en stays free here, so that the paths into the scan inputs of the flops
# are timed and repaired for hold. The sign-off modes hold it constant, so its
# own paths need no hold margin, and it gets no outside budget because the
# tester changes it only between cycles of the 10 ns shift clock.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# BOUNDED PATHS
# The flow keeps the hold checks that functional mode cuts on the scan ports,
# the reset and the crossings. In shift mode one tester clock drives both
# trees and every port is timed like any other, so these paths then need the
# hold margin of any other path.
