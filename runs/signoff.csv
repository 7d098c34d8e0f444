name,figure,value
sra,ascans_per_us,22.9226
sra,bench_lane_groups,1
sra,bench_strip_cycles,1047
sra,bench_turnaround_cycles,23
sra,cell_area_um2,13678.1
sra,core_area_um2,48466.6
sra,die_area_um2,50395.6
sra,excepted_endpoints,352
sra,exceptions,9
sra,hold_slack_ns,0.0099
sra,max_delays_ns,4.66667
sra,period_ns,0.666667
sra,power_mw,86.4451
sra,setup_slack_ns,0.011847
sra,strip_cycles_over_plan,-15
sra,synth_cells,66676
sra,timed_endpoints,60004
sra,turnaround_at_freeze,23
sra,wire_length_um,558339
