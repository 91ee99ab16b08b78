name,figure,value
dispur_pcs,bench_blocks_per_cycle,2.7776
dispur_pcs,bench_cycles,6478
dispur_pcs,bench_group_wait_100g_cycles,9
dispur_pcs,bench_group_wait_25g_cycles,0
dispur_pcs,bench_group_wait_50g_cycles,3
dispur_pcs,bench_latency_100g_cycles,11.81
dispur_pcs,bench_latency_100g_min_ns,9.605
dispur_pcs,bench_latency_100g_ns,10.494
dispur_pcs,bench_latency_25g_cycles,12.99
dispur_pcs,bench_latency_25g_min_ns,10.51
dispur_pcs,bench_latency_25g_ns,11.544
dispur_pcs,bench_latency_50g_cycles,12.1
dispur_pcs,bench_latency_50g_min_ns,9.621
dispur_pcs,bench_latency_50g_ns,10.76
dispur_pcs,bench_offset_checked_blocks,2304
dispur_pcs,bench_peak_blocks_per_cycle,4
dispur_pcs,bench_read_side_serdes_cycles,2
dispur_pcs,bench_serdes_reset_lost_words,8
dispur_pcs,cell_area_um2,4364.39
dispur_pcs,core_area_um2,219452
dispur_pcs,die_area_um2,220404
dispur_pcs,excepted_endpoints,460
dispur_pcs,exceptions,19
dispur_pcs,hold_slack_ns,0.005369
dispur_pcs,max_delays_ns,0.888889
dispur_pcs,period_ns,0.888889
dispur_pcs,power_mw,655.223
dispur_pcs,setup_slack_ns,0.005897
dispur_pcs,synth_cells,13985
dispur_pcs,timed_endpoints,31198
dispur_pcs,wire_length_um,341547
dispur_pcs_b0,b0_cells_changed,115
dispur_pcs_b0,bench_blocks_per_cycle,2.7776
dispur_pcs_b0,bench_cycles,6478
dispur_pcs_b0,bench_group_wait_100g_cycles,9
dispur_pcs_b0,bench_group_wait_25g_cycles,0
dispur_pcs_b0,bench_group_wait_50g_cycles,3
dispur_pcs_b0,bench_latency_100g_cycles,11.81
dispur_pcs_b0,bench_latency_100g_min_ns,9.605
dispur_pcs_b0,bench_latency_100g_ns,10.494
dispur_pcs_b0,bench_latency_25g_cycles,12.99
dispur_pcs_b0,bench_latency_25g_min_ns,10.51
dispur_pcs_b0,bench_latency_25g_ns,11.544
dispur_pcs_b0,bench_latency_50g_cycles,12.1
dispur_pcs_b0,bench_latency_50g_min_ns,9.621
dispur_pcs_b0,bench_latency_50g_ns,10.76
dispur_pcs_b0,bench_offset_checked_blocks,2304
dispur_pcs_b0,bench_peak_blocks_per_cycle,4
dispur_pcs_b0,bench_read_side_serdes_cycles,2
dispur_pcs_b0,bench_serdes_reset_lost_words,8
dispur_pcs_b0,cell_area_um2,4366.91
dispur_pcs_b0,core_area_um2,219452
dispur_pcs_b0,die_area_um2,220404
dispur_pcs_b0,excepted_endpoints,460
dispur_pcs_b0,exceptions,19
dispur_pcs_b0,hold_slack_ns,0.002097
dispur_pcs_b0,max_delays_ns,0.888889
dispur_pcs_b0,period_ns,0.888889
dispur_pcs_b0,power_mw,655.212
dispur_pcs_b0,setup_slack_ns,0.006318
dispur_pcs_b0,synth_cells,13985
dispur_pcs_b0,timed_endpoints,31198
dispur_pcs_b0,wire_length_um,341599
pcs_partition,bench_blocks_per_cycle,2.7776
pcs_partition,bench_cycles,6478
pcs_partition,bench_group_wait_100g_cycles,9
pcs_partition,bench_group_wait_25g_cycles,0
pcs_partition,bench_group_wait_50g_cycles,3
pcs_partition,bench_latency_100g_cycles,11.81
pcs_partition,bench_latency_100g_min_ns,9.605
pcs_partition,bench_latency_100g_ns,10.494
pcs_partition,bench_latency_25g_cycles,12.99
pcs_partition,bench_latency_25g_min_ns,10.51
pcs_partition,bench_latency_25g_ns,11.544
pcs_partition,bench_latency_50g_cycles,12.1
pcs_partition,bench_latency_50g_min_ns,9.621
pcs_partition,bench_latency_50g_ns,10.76
pcs_partition,bench_offset_checked_blocks,2304
pcs_partition,bench_peak_blocks_per_cycle,4
pcs_partition,bench_read_side_serdes_cycles,2
pcs_partition,bench_serdes_reset_lost_words,8
pcs_partition,cell_area_um2,11943.4
pcs_partition,core_area_um2,24151.5
pcs_partition,die_area_um2,24828.6
pcs_partition,excepted_endpoints,1464
pcs_partition,exceptions,16
pcs_partition,hold_slack_ns,0.004994
pcs_partition,max_delays_ns,1.33889
pcs_partition,period_ns,0.888889
pcs_partition,power_mw,79.9377
pcs_partition,setup_slack_ns,0.022393
pcs_partition,synth_cells,63732
pcs_partition,timed_endpoints,60120
pcs_partition,wire_length_um,405673
pcs_partition_b0,b0_cells_changed,85
pcs_partition_b0,bench_blocks_per_cycle,2.7776
pcs_partition_b0,bench_cycles,6478
pcs_partition_b0,bench_group_wait_100g_cycles,9
pcs_partition_b0,bench_group_wait_25g_cycles,0
pcs_partition_b0,bench_group_wait_50g_cycles,3
pcs_partition_b0,bench_latency_100g_cycles,11.81
pcs_partition_b0,bench_latency_100g_min_ns,9.605
pcs_partition_b0,bench_latency_100g_ns,10.494
pcs_partition_b0,bench_latency_25g_cycles,12.99
pcs_partition_b0,bench_latency_25g_min_ns,10.51
pcs_partition_b0,bench_latency_25g_ns,11.544
pcs_partition_b0,bench_latency_50g_cycles,12.1
pcs_partition_b0,bench_latency_50g_min_ns,9.621
pcs_partition_b0,bench_latency_50g_ns,10.76
pcs_partition_b0,bench_offset_checked_blocks,2304
pcs_partition_b0,bench_peak_blocks_per_cycle,4
pcs_partition_b0,bench_read_side_serdes_cycles,2
pcs_partition_b0,bench_serdes_reset_lost_words,8
pcs_partition_b0,cell_area_um2,11943.4
pcs_partition_b0,core_area_um2,24151.5
pcs_partition_b0,die_area_um2,24828.6
pcs_partition_b0,excepted_endpoints,1464
pcs_partition_b0,exceptions,16
pcs_partition_b0,hold_slack_ns,0.000522
pcs_partition_b0,max_delays_ns,1.33889
pcs_partition_b0,period_ns,0.888889
pcs_partition_b0,power_mw,79.9368
pcs_partition_b0,setup_slack_ns,0.022667
pcs_partition_b0,synth_cells,63732
pcs_partition_b0,timed_endpoints,60120
pcs_partition_b0,wire_length_um,405673
