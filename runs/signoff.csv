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
