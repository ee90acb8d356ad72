name,figure,value
mrc,bench_idle_end_ns,3369
mrc,bench_idle_start_ns,770
mrc,bench_pass_cycles,18458
mrc,bench_pass_end_ns,44245
mrc,bench_pass_start_ns,26902
mrc,cell_area_um2,9468.03
mrc,core_area_um2,64291.4
mrc,die_area_um2,138473
mrc,excepted_endpoints,1020
mrc,exceptions,12
mrc,hold_slack_ns,0.010969
mrc,max_delays_ns,0.941
mrc,period_ns,0.941
mrc,power_mw,126.851
mrc,setup_slack_ns,0.027778
mrc,synth_cells,53653
mrc,timed_endpoints,43580
mrc,wire_length_um,631884
