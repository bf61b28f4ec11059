name,figure,value
arf_partition,bench_drain_cycles_per_row,2
arf_partition,bench_drain_latency_cycles,11
arf_partition,bench_full_end_ns,478.137
arf_partition,bench_full_start_ns,176.057
arf_partition,bench_idle_end_ns,520.617
arf_partition,bench_idle_start_ns,143.017
arf_partition,bench_quarter_end_ns,451.705
arf_partition,bench_quarter_start_ns,74.105
arf_partition,bench_tensor_accesses_per_cycle,2
arf_partition,cell_area_um2,3040.38
arf_partition,core_area_um2,5917.15
arf_partition,die_area_um2,6254.12
arf_partition,excepted_endpoints,0
arf_partition,exceptions,2
arf_partition,hold_slack_ns,0.004711
arf_partition,period_ns,0.943
arf_partition,power_mw,7.71652
arf_partition,setup_slack_ns,0.008192
arf_partition,synth_cells,14440
arf_partition,timed_endpoints,16392
arf_partition,wire_length_um,177854
cleburne_arf,bench_drain_cycles_per_row,2
cleburne_arf,bench_drain_latency_cycles,11
cleburne_arf,bench_full_end_ns,478.137
cleburne_arf,bench_full_start_ns,176.057
cleburne_arf,bench_idle_end_ns,520.617
cleburne_arf,bench_idle_start_ns,143.017
cleburne_arf,bench_quarter_end_ns,451.705
cleburne_arf,bench_quarter_start_ns,74.105
cleburne_arf,bench_tensor_accesses_per_cycle,2
cleburne_arf,cell_area_um2,4923.49
cleburne_arf,core_area_um2,67421.2
cleburne_arf,die_area_um2,67614.9
cleburne_arf,excepted_endpoints,136
cleburne_arf,exceptions,12
cleburne_arf,hold_slack_ns,-0.001217
cleburne_arf,max_delays_ns,0.943
cleburne_arf,period_ns,0.943
cleburne_arf,power_mw,79.8783
cleburne_arf,setup_slack_ns,-1.6e-05
cleburne_arf,synth_cells,16670
cleburne_arf,timed_endpoints,37050
cleburne_arf,wire_length_um,292474
