name,figure,value
hsr_partition,bench_four_partitions_end_ns,12441
hsr_partition,bench_four_partitions_start_ns,4249
hsr_partition,bench_hits_per_cycle,4
hsr_partition,bench_page_latency_cycles,28
hsr_partition,bench_virus_end_ns,2657
hsr_partition,bench_virus_start_ns,87
hsr_partition,bench_workload_end_ns,12352
hsr_partition,bench_workload_start_ns,4160
hsr_partition,cell_area_um2,7647.65
hsr_partition,core_area_um2,25440.4
hsr_partition,die_area_um2,25838.9
hsr_partition,excepted_endpoints,0
hsr_partition,exceptions,9
hsr_partition,hold_slack_ns,0.001691
hsr_partition,period_ns,1
hsr_partition,power_mw,30.7189
hsr_partition,setup_slack_ns,0.049732
hsr_partition,synth_cells,33846
hsr_partition,timed_endpoints,77605
hsr_partition,wire_length_um,347739
hsr_top,bench_four_partitions_end_ns,12441
hsr_top,bench_four_partitions_start_ns,4249
hsr_top,bench_hits_per_cycle,4
hsr_top,bench_page_latency_cycles,28
hsr_top,bench_virus_end_ns,2657
hsr_top,bench_virus_start_ns,87
hsr_top,bench_workload_end_ns,12352
hsr_top,bench_workload_start_ns,4160
hsr_top,cell_area_um2,6043.6
hsr_top,core_area_um2,256918
hsr_top,die_area_um2,256918
hsr_top,excepted_endpoints,10006
hsr_top,exceptions,15
hsr_top,hold_slack_ns,0.001916
hsr_top,max_delays_ns,1
hsr_top,period_ns,1
hsr_top,power_mw,265.176
hsr_top,setup_slack_ns,0.023823
hsr_top,synth_cells,23569
hsr_top,timed_endpoints,58464
hsr_top,wire_length_um,754261
