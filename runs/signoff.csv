name,figure,value
rme,bench_hit_gbytes_per_s,64
rme,bench_hit_window_end_ns,6823.5
rme,bench_hit_window_start_ns,2815.5
rme,bench_latency_cycles,8
rme,cell_area_um2,5008.2
rme,core_area_um2,114711
rme,die_area_um2,115200
rme,excepted_endpoints,5
rme,exceptions,2
rme,hold_slack_ns,0.012436
rme,latency_spread_cycles,0
rme,period_ns,1
rme,power_mw,129.457
rme,setup_slack_ns,0.015657
rme,synth_cells,21032
rme,timed_endpoints,44440
rme,wire_length_um,660194
rme_bank,bench_changes,27
rme_bank,bench_dram_target_percent,15
rme_bank,bench_input_toggles_per_cycle,26.83
rme_bank,bench_line_map_writes,51
rme_bank,bench_lookups_per_kcycle,861.8
rme_bank,bench_misses,95
rme_bank,bench_output_toggles_per_cycle,13.49
rme_bank,bench_peak_lookups_per_kcycle,1000
rme_bank,bench_resolved_percent,98.39
rme_bank,bench_updates_per_kcycle,41.6
rme_bank,bench_way_writes,122
rme_bank,bench_workload_cycles,8805
rme_bank,bench_write_percent,10.8
rme_bank,cell_area_um2,3401
rme_bank,core_area_um2,11608
rme_bank,die_area_um2,11974.7
rme_bank,excepted_endpoints,0
rme_bank,exceptions,1
rme_bank,hold_slack_ns,0.004431
rme_bank,period_ns,1
rme_bank,power_mw,20.8608
rme_bank,setup_slack_ns,0.042124
rme_bank,synth_cells,19278
rme_bank,timed_endpoints,25597
rme_bank,wire_length_um,144382
rme_walk,bench_cycles,14429
rme_walk,bench_walk_busy_cycles,10988
rme_walk,bench_walk_cache_line_map_writes,742
rme_walk,bench_walk_cache_way_writes,1152
rme_walk,bench_walk_changes,256
rme_walk,bench_walk_commits,1118
rme_walk,bench_walk_completions,1346
rme_walk,bench_walk_drains,0
rme_walk,bench_walk_echoes,3366
rme_walk,bench_walk_frame_pushes,316
rme_walk,bench_walk_frame_pushes_taken,316
rme_walk,bench_walk_merge_commands,19
rme_walk,bench_walk_misses,834
rme_walk,bench_walk_opens,1102
rme_walk,bench_walk_partial_misses,130
rme_walk,bench_walk_peak_records_per_kcycle,104
rme_walk,bench_walk_records,1346
rme_walk,bench_walk_records_per_kcycle,93.3
rme_walk,bench_walk_releases,19
rme_walk,bench_walk_retires,1086
rme_walk,bench_walk_scrubs,60
rme_walk,bench_walk_split_completions,500
rme_walk,bench_walk_table_reads,2502
rme_walk,bench_walk_table_writes,838
rme_walk,bench_walk_updates,3366
rme_walk,bench_walk_waits,126
rme_walk,cell_area_um2,4913.88
rme_walk,core_area_um2,9437.58
rme_walk,die_area_um2,9850.95
rme_walk,excepted_endpoints,0
rme_walk,exceptions,1
rme_walk,hold_slack_ns,0.011251
rme_walk,period_ns,1
rme_walk,power_mw,21.8775
rme_walk,setup_slack_ns,0.015151
rme_walk,synth_cells,29238
rme_walk,timed_endpoints,34803
rme_walk,wire_length_um,252479
