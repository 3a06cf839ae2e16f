name,figure,value
filter_slice,bench_backpressure_recovery_cycles,18
filter_slice,bench_busy_slice_fill_loop_max_cycles,12
filter_slice,bench_busy_slice_fills_per_cycle,0.25
filter_slice,bench_cycles,11399
filter_slice,bench_epoch_advances,2
filter_slice,bench_epoch_advances_starved,1
filter_slice,bench_fill_storm_updates_per_cycle,3.68
filter_slice,bench_idle_latency_cycles,8
filter_slice,bench_insert_drops,2075
filter_slice,bench_insert_flood_updates_per_cycle,1
filter_slice,bench_peak_one_slice_snoops_per_cycle,1
filter_slice,bench_peak_random_snoops_per_cycle,3.3
filter_slice,bench_peak_snoops_per_cycle,4
filter_slice,bench_snoops_per_cycle,3
filter_slice,bench_update_backlog_max,0
filter_slice,bench_updates_per_cycle,2
filter_slice,bench_workload_mean_latency_cycles,10.23
filter_slice,cell_area_um2,5392.12
filter_slice,core_area_um2,20390.1
filter_slice,die_area_um2,21016.8
filter_slice,excepted_endpoints,0
filter_slice,exceptions,4
filter_slice,hold_slack_ns,0.002981
filter_slice,period_ns,0.889
filter_slice,power_mw,53.8897
filter_slice,setup_slack_ns,0.023139
filter_slice,synth_cells,25030
filter_slice,timed_endpoints,31812
filter_slice,wire_length_um,180579
filter_slice_revb,bench_backpressure_recovery_cycles,18
filter_slice_revb,bench_busy_slice_fill_loop_max_cycles,12
filter_slice_revb,bench_busy_slice_fills_per_cycle,0.25
filter_slice_revb,bench_cycles,11399
filter_slice_revb,bench_epoch_advances,2
filter_slice_revb,bench_epoch_advances_starved,1
filter_slice_revb,bench_fill_storm_updates_per_cycle,3.68
filter_slice_revb,bench_idle_latency_cycles,8
filter_slice_revb,bench_insert_drops,2075
filter_slice_revb,bench_insert_flood_updates_per_cycle,1
filter_slice_revb,bench_peak_one_slice_snoops_per_cycle,1
filter_slice_revb,bench_peak_random_snoops_per_cycle,3.3
filter_slice_revb,bench_peak_snoops_per_cycle,4
filter_slice_revb,bench_snoops_per_cycle,3
filter_slice_revb,bench_update_backlog_max,0
filter_slice_revb,bench_updates_per_cycle,2
filter_slice_revb,bench_workload_mean_latency_cycles,10.23
filter_slice_revb,cell_area_um2,5415.2
filter_slice_revb,core_area_um2,18640.3
filter_slice_revb,die_area_um2,19239.4
filter_slice_revb,excepted_endpoints,0
filter_slice_revb,exceptions,4
filter_slice_revb,hold_slack_ns,0.005675
filter_slice_revb,period_ns,0.889
filter_slice_revb,power_mw,53.8234
filter_slice_revb,setup_slack_ns,0.020437
filter_slice_revb,synth_cells,25030
filter_slice_revb,timed_endpoints,31812
filter_slice_revb,wire_length_um,178944
snoop_filter,bench_backpressure_recovery_cycles,18
snoop_filter,bench_busy_slice_fill_loop_max_cycles,12
snoop_filter,bench_busy_slice_fills_per_cycle,0.25
snoop_filter,bench_cycles,11399
snoop_filter,bench_epoch_advances,2
snoop_filter,bench_epoch_advances_starved,1
snoop_filter,bench_fill_storm_updates_per_cycle,3.68
snoop_filter,bench_idle_latency_cycles,8
snoop_filter,bench_insert_drops,2075
snoop_filter,bench_insert_flood_updates_per_cycle,1
snoop_filter,bench_peak_one_slice_snoops_per_cycle,1
snoop_filter,bench_peak_random_snoops_per_cycle,3.3
snoop_filter,bench_peak_snoops_per_cycle,4
snoop_filter,bench_snoops_per_cycle,3
snoop_filter,bench_update_backlog_max,0
snoop_filter,bench_updates_per_cycle,2
snoop_filter,bench_workload_mean_latency_cycles,10.23
snoop_filter,cell_area_um2,8680.41
snoop_filter,core_area_um2,107253
snoop_filter,die_area_um2,110183
snoop_filter,excepted_endpoints,384
snoop_filter,exceptions,20
snoop_filter,hold_slack_ns,0.005861
snoop_filter,max_delays_ns,10.889
snoop_filter,period_ns,0.889
snoop_filter,power_mw,259.469
snoop_filter,setup_slack_ns,0.028218
snoop_filter,synth_cells,45521
snoop_filter,timed_endpoints,49564
snoop_filter,wire_length_um,540225
snoop_filter_revb,bench_backpressure_recovery_cycles,18
snoop_filter_revb,bench_busy_slice_fill_loop_max_cycles,12
snoop_filter_revb,bench_busy_slice_fills_per_cycle,0.25
snoop_filter_revb,bench_cycles,11399
snoop_filter_revb,bench_epoch_advances,2
snoop_filter_revb,bench_epoch_advances_starved,1
snoop_filter_revb,bench_fill_storm_updates_per_cycle,3.68
snoop_filter_revb,bench_idle_latency_cycles,8
snoop_filter_revb,bench_insert_drops,2075
snoop_filter_revb,bench_insert_flood_updates_per_cycle,1
snoop_filter_revb,bench_peak_one_slice_snoops_per_cycle,1
snoop_filter_revb,bench_peak_random_snoops_per_cycle,3.3
snoop_filter_revb,bench_peak_snoops_per_cycle,4
snoop_filter_revb,bench_snoops_per_cycle,3
snoop_filter_revb,bench_update_backlog_max,0
snoop_filter_revb,bench_updates_per_cycle,2
snoop_filter_revb,bench_workload_mean_latency_cycles,10.23
snoop_filter_revb,cell_area_um2,8708.77
snoop_filter_revb,core_area_um2,98535.2
snoop_filter_revb,die_area_um2,101368
snoop_filter_revb,excepted_endpoints,384
snoop_filter_revb,exceptions,20
snoop_filter_revb,hold_slack_ns,0.004636
snoop_filter_revb,max_delays_ns,10.889
snoop_filter_revb,period_ns,0.889
snoop_filter_revb,power_mw,259.314
snoop_filter_revb,setup_slack_ns,0.020596
snoop_filter_revb,synth_cells,45521
snoop_filter_revb,timed_endpoints,49564
snoop_filter_revb,wire_length_um,542316
