name,figure,value
sra,ascans_per_us,22.9226
sra,bench_lane_groups,1
sra,bench_strip_cycles,1047
sra,bench_turnaround_cycles,23
sra,cell_area_um2,14141.3
sra,core_area_um2,48466.6
sra,die_area_um2,50395.6
sra,excepted_endpoints,358
sra,exceptions,9
sra,hold_slack_ns,0.012955
sra,max_delays_ns,4.66667
sra,period_ns,0.666667
sra,power_mw,89.464
sra,setup_slack_ns,0.012942
sra,strip_cycles_over_plan,-15
sra,synth_cells,67109
sra,timed_endpoints,60289
sra,turnaround_at_freeze,23
sra,wire_length_um,577391
sra-lost,ascans_per_us,22.9226
sra-lost,bench_lane_groups,1
sra-lost,bench_strip_cycles,1047
sra-lost,bench_turnaround_cycles,23
sra-lost,cell_area_um2,13897.9
sra-lost,core_area_um2,48466.6
sra-lost,die_area_um2,50395.6
sra-lost,excepted_endpoints,352
sra-lost,exceptions,9
sra-lost,hold_slack_ns,0.006733
sra-lost,max_delays_ns,4.66667
sra-lost,period_ns,0.666667
sra-lost,power_mw,86.8619
sra-lost,setup_slack_ns,0.002303
sra-lost,strip_cycles_over_plan,-15
sra-lost,synth_cells,67109
sra-lost,timed_endpoints,60288
sra-lost,turnaround_at_freeze,23
sra-lost,wire_length_um,569467
sra-qfloor,ascans_per_us,22.9226
sra-qfloor,bench_lane_groups,1
sra-qfloor,bench_strip_cycles,1047
sra-qfloor,bench_turnaround_cycles,23
sra-qfloor,cell_area_um2,13775.5
sra-qfloor,core_area_um2,48466.6
sra-qfloor,die_area_um2,50395.6
sra-qfloor,excepted_endpoints,352
sra-qfloor,exceptions,9
sra-qfloor,hold_slack_ns,0.007566
sra-qfloor,max_delays_ns,4.66667
sra-qfloor,period_ns,0.666667
sra-qfloor,power_mw,86.476
sra-qfloor,setup_slack_ns,0.003678
sra-qfloor,strip_cycles_over_plan,-15
sra-qfloor,synth_cells,67041
sra-qfloor,timed_endpoints,60182
sra-qfloor,turnaround_at_freeze,23
sra-qfloor,wire_length_um,565473
sra-spares,ascans_per_us,22.9226
sra-spares,bench_lane_groups,1
sra-spares,bench_strip_cycles,1047
sra-spares,bench_turnaround_cycles,23
sra-spares,cell_area_um2,13897.9
sra-spares,core_area_um2,48466.6
sra-spares,die_area_um2,50395.6
sra-spares,excepted_endpoints,352
sra-spares,exceptions,9
sra-spares,hold_slack_ns,0.006726
sra-spares,max_delays_ns,4.66667
sra-spares,period_ns,0.666667
sra-spares,power_mw,86.8615
sra-spares,setup_slack_ns,0.002303
sra-spares,strip_cycles_over_plan,-15
sra-spares,synth_cells,67041
sra-spares,timed_endpoints,60286
sra-spares,turnaround_at_freeze,23
sra-spares,wire_length_um,568437
