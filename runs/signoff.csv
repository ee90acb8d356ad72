name,figure,value
mrc,bench_idle_end_ns,3369
mrc,bench_idle_start_ns,770
mrc,bench_pass_cycles,18458
mrc,bench_pass_end_ns,44245
mrc,bench_pass_start_ns,26902
mrc,cell_area_um2,9334.58
mrc,core_area_um2,64291.4
mrc,die_area_um2,138473
mrc,excepted_endpoints,1018
mrc,exceptions,12
mrc,hold_slack_ns,0.011532
mrc,max_delays_ns,0.941
mrc,period_ns,0.941
mrc,power_mw,125.583
mrc,setup_slack_ns,0.032812
mrc,synth_cells,54220
mrc,timed_endpoints,43580
mrc,wire_length_um,630765
mrc_fast,bench_idle_end_ns,3369
mrc_fast,bench_idle_start_ns,770
mrc_fast,bench_pass_cycles,18458
mrc_fast,bench_pass_end_ns,44245
mrc_fast,bench_pass_start_ns,26902
mrc_fast,cell_area_um2,9796.04
mrc_fast,core_area_um2,64291.4
mrc_fast,die_area_um2,138473
mrc_fast,excepted_endpoints,1018
mrc_fast,exceptions,12
mrc_fast,hold_slack_ns,0.014445
mrc_fast,max_delays_ns,0.833
mrc_fast,period_ns,0.833
mrc_fast,power_mw,143.535
mrc_fast,setup_slack_ns,0.026935
mrc_fast,synth_cells,55597
mrc_fast,timed_endpoints,43580
mrc_fast,wire_length_um,630454
