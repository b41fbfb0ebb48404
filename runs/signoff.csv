name,figure,value
rsd_channel,bench_chips_per_cycle,2
rsd_channel,bench_latency_cycles,382
rsd_channel,cell_area_um2,3466.83
rsd_channel,core_area_um2,7858.49
rsd_channel,die_area_um2,8275.13
rsd_channel,excepted_endpoints,0
rsd_channel,exceptions,1
rsd_channel,hold_slack_ns,0.005432
rsd_channel,period_ns,1.136
rsd_channel,power_mw,26.81
rsd_channel,setup_slack_ns,0.108786
rsd_channel,synth_cells,24149
rsd_channel,timed_endpoints,9902
rsd_channel,wire_length_um,91955.8
rsd_top,bench_chips_per_cycle,2
rsd_top,bench_latency_cycles,382
rsd_top,cell_area_um2,1629.36
rsd_top,core_area_um2,52975.1
rsd_top,die_area_um2,54540.9
rsd_top,excepted_endpoints,952
rsd_top,exceptions,9
rsd_top,hold_slack_ns,0.004417
rsd_top,max_delays_ns,11.136
rsd_top,period_ns,1.136
rsd_top,power_mw,139.59
rsd_top,setup_slack_ns,0.065124
rsd_top,synth_cells,6734
rsd_top,timed_endpoints,9562
rsd_top,wire_length_um,118803
