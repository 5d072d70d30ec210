name,figure,value
hsr_partition,bench_four_partitions_end_ns,12441
hsr_partition,bench_four_partitions_start_ns,4249
hsr_partition,bench_hits_per_cycle,4
hsr_partition,bench_page_latency_cycles,28
hsr_partition,bench_virus_end_ns,2657
hsr_partition,bench_virus_start_ns,87
hsr_partition,bench_workload_end_ns,12352
hsr_partition,bench_workload_start_ns,4160
hsr_partition,cell_area_um2,7733.17
hsr_partition,core_area_um2,25440.4
hsr_partition,die_area_um2,25838.9
hsr_partition,excepted_endpoints,0
hsr_partition,exceptions,9
hsr_partition,hold_slack_ns,0.003428
hsr_partition,period_ns,1
hsr_partition,power_mw,32.161
hsr_partition,setup_slack_ns,0.053111
hsr_partition,synth_cells,33846
hsr_partition,timed_endpoints,78265
hsr_partition,wire_length_um,347792
hsr_partition_eco,bench_four_partitions_end_ns,12441
hsr_partition_eco,bench_four_partitions_start_ns,4249
hsr_partition_eco,bench_hits_per_cycle,4
hsr_partition_eco,bench_page_latency_cycles,28
hsr_partition_eco,bench_virus_end_ns,2657
hsr_partition_eco,bench_virus_start_ns,87
hsr_partition_eco,bench_workload_end_ns,12352
hsr_partition_eco,bench_workload_start_ns,4160
hsr_partition_eco,cell_area_um2,7733.17
hsr_partition_eco,core_area_um2,25440.4
hsr_partition_eco,die_area_um2,25838.9
hsr_partition_eco,excepted_endpoints,0
hsr_partition_eco,exceptions,9
hsr_partition_eco,hold_slack_ns,0.00348
hsr_partition_eco,period_ns,1
hsr_partition_eco,power_mw,49.1155
hsr_partition_eco,setup_slack_ns,0.053111
hsr_partition_eco,synth_cells,33846
hsr_partition_eco,timed_endpoints,78265
hsr_partition_eco,wire_length_um,348018
hsr_top,bench_four_partitions_end_ns,12441
hsr_top,bench_four_partitions_start_ns,4249
hsr_top,bench_hits_per_cycle,4
hsr_top,bench_page_latency_cycles,28
hsr_top,bench_virus_end_ns,2657
hsr_top,bench_virus_start_ns,87
hsr_top,bench_workload_end_ns,12352
hsr_top,bench_workload_start_ns,4160
hsr_top,cell_area_um2,6139.24
hsr_top,core_area_um2,256918
hsr_top,die_area_um2,256918
hsr_top,excepted_endpoints,10006
hsr_top,exceptions,15
hsr_top,hold_slack_ns,0.009235
hsr_top,max_delays_ns,1
hsr_top,period_ns,1
hsr_top,power_mw,277.676
hsr_top,setup_slack_ns,0.05329
hsr_top,synth_cells,23524
hsr_top,timed_endpoints,58464
hsr_top,wire_length_um,751618
hsr_top_bist_eco,bench_four_partitions_end_ns,12441
hsr_top_bist_eco,bench_four_partitions_start_ns,4249
hsr_top_bist_eco,bench_hits_per_cycle,4
hsr_top_bist_eco,bench_page_latency_cycles,28
hsr_top_bist_eco,bench_virus_end_ns,2657
hsr_top_bist_eco,bench_virus_start_ns,87
hsr_top_bist_eco,bench_workload_end_ns,12352
hsr_top_bist_eco,bench_workload_start_ns,4160
hsr_top_bist_eco,cell_area_um2,6139.54
hsr_top_bist_eco,core_area_um2,256918
hsr_top_bist_eco,die_area_um2,256918
hsr_top_bist_eco,excepted_endpoints,10262
hsr_top_bist_eco,exceptions,15
hsr_top_bist_eco,hold_slack_ns,0.004978
hsr_top_bist_eco,max_delays_ns,1
hsr_top_bist_eco,period_ns,1
hsr_top_bist_eco,power_mw,412.249
hsr_top_bist_eco,setup_slack_ns,0.030309
hsr_top_bist_eco,synth_cells,23363
hsr_top_bist_eco,timed_endpoints,58463
hsr_top_bist_eco,wire_length_um,752935
hsr_top_counter_eco,bench_four_partitions_end_ns,12441
hsr_top_counter_eco,bench_four_partitions_start_ns,4249
hsr_top_counter_eco,bench_hits_per_cycle,4
hsr_top_counter_eco,bench_page_latency_cycles,28
hsr_top_counter_eco,bench_virus_end_ns,2657
hsr_top_counter_eco,bench_virus_start_ns,87
hsr_top_counter_eco,bench_workload_end_ns,12352
hsr_top_counter_eco,bench_workload_start_ns,4160
hsr_top_counter_eco,cell_area_um2,6139.54
hsr_top_counter_eco,core_area_um2,256918
hsr_top_counter_eco,die_area_um2,256918
hsr_top_counter_eco,excepted_endpoints,10264
hsr_top_counter_eco,exceptions,15
hsr_top_counter_eco,hold_slack_ns,0.00498
hsr_top_counter_eco,max_delays_ns,1
hsr_top_counter_eco,period_ns,1
hsr_top_counter_eco,power_mw,412.248
hsr_top_counter_eco,setup_slack_ns,0.031658
hsr_top_counter_eco,synth_cells,23501
hsr_top_counter_eco,timed_endpoints,58465
hsr_top_counter_eco,wire_length_um,752867
hsr_top_eco,bench_four_partitions_end_ns,12441
hsr_top_eco,bench_four_partitions_start_ns,4249
hsr_top_eco,bench_hits_per_cycle,4
hsr_top_eco,bench_page_latency_cycles,28
hsr_top_eco,bench_virus_end_ns,2657
hsr_top_eco,bench_virus_start_ns,87
hsr_top_eco,bench_workload_end_ns,12352
hsr_top_eco,bench_workload_start_ns,4160
hsr_top_eco,cell_area_um2,6139.54
hsr_top_eco,core_area_um2,256918
hsr_top_eco,die_area_um2,256918
hsr_top_eco,excepted_endpoints,10006
hsr_top_eco,exceptions,15
hsr_top_eco,hold_slack_ns,0.00498
hsr_top_eco,max_delays_ns,1
hsr_top_eco,period_ns,1
hsr_top_eco,power_mw,412.248
hsr_top_eco,setup_slack_ns,0.031528
hsr_top_eco,synth_cells,23524
hsr_top_eco,timed_endpoints,58464
hsr_top_eco,wire_length_um,752360
