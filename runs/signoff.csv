name,figure,value
sra,ascans_per_us,22.9226
sra,bench_lane_groups,1
sra,bench_strip_cycles,1047
sra,bench_turnaround_cycles,23
sra,cell_area_um2,14275.6
sra,core_area_um2,48466.6
sra,die_area_um2,50395.6
sra,excepted_endpoints,454
sra,exceptions,9
sra,hold_slack_ns,0.009019
sra,max_delays_ns,4.66667
sra,period_ns,0.666667
sra,power_mw,141.761
sra,setup_slack_ns,0.006995
sra,strip_cycles_over_plan,-15
sra,synth_cells,73673
sra,timed_endpoints,61556
sra,turnaround_at_freeze,23
sra,wire_length_um,582958
