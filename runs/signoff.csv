name,figure,value
rme,bench_hit_gbytes_per_s,64
rme,bench_hit_window_end_ns,6823.5
rme,bench_hit_window_start_ns,2815.5
rme,bench_latency_cycles,8
rme,cell_area_um2,5523.78
rme,core_area_um2,114711
rme,die_area_um2,115200
rme,excepted_endpoints,5
rme,exceptions,3
rme,hold_slack_ns,0.002999
rme,latency_spread_cycles,0
rme,period_ns,1
rme,power_mw,161.457
rme,setup_slack_ns,0.030665
rme,synth_cells,21032
rme,timed_endpoints,36599
rme,wire_length_um,652904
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
rme_bank,cell_area_um2,4088.86
rme_bank,core_area_um2,12578.5
rme_bank,die_area_um2,12969.4
rme_bank,excepted_endpoints,0
rme_bank,exceptions,2
rme_bank,hold_slack_ns,0.013078
rme_bank,period_ns,1
rme_bank,power_mw,27.0655
rme_bank,setup_slack_ns,0.127181
rme_bank,synth_cells,24412
rme_bank,timed_endpoints,19900
rme_bank,wire_length_um,149389
rme_walk,bench_cycles,15115
rme_walk,bench_walk_busy_cycles,11503
rme_walk,bench_walk_cache_line_map_writes,788
rme_walk,bench_walk_cache_way_writes,1204
rme_walk,bench_walk_changes,258
rme_walk,bench_walk_commits,1167
rme_walk,bench_walk_completions,1404
rme_walk,bench_walk_drains,0
rme_walk,bench_walk_echoes,3522
rme_walk,bench_walk_frame_pushes,304
rme_walk,bench_walk_frame_pushes_taken,304
rme_walk,bench_walk_merge_commands,20
rme_walk,bench_walk_misses,866
rme_walk,bench_walk_opens,1156
rme_walk,bench_walk_partial_misses,175
rme_walk,bench_walk_peak_records_per_kcycle,115
rme_walk,bench_walk_records,1404
rme_walk,bench_walk_records_per_kcycle,92.9
rme_walk,bench_walk_releases,20
rme_walk,bench_walk_retires,1137
rme_walk,bench_walk_scrubs,62
rme_walk,bench_walk_split_completions,519
rme_walk,bench_walk_table_reads,2661
rme_walk,bench_walk_table_writes,855
rme_walk,bench_walk_updates,3522
rme_walk,bench_walk_waits,105
rme_walk,cell_area_um2,5752.23
rme_walk,core_area_um2,11006.2
rme_walk,die_area_um2,11387.8
rme_walk,excepted_endpoints,0
rme_walk,exceptions,2
rme_walk,hold_slack_ns,0.014766
rme_walk,period_ns,1
rme_walk,power_mw,27.6836
rme_walk,setup_slack_ns,0.008518
rme_walk,synth_cells,33936
rme_walk,timed_endpoints,27192
rme_walk,wire_length_um,293716
