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
arf_partition,cell_area_um2,3043.76
arf_partition,core_area_um2,6071.83
arf_partition,die_area_um2,6413.12
arf_partition,excepted_endpoints,0
arf_partition,exceptions,2
arf_partition,hold_slack_ns,0.004684
arf_partition,period_ns,0.943
arf_partition,power_mw,7.79338
arf_partition,setup_slack_ns,0.013189
arf_partition,synth_cells,14440
arf_partition,timed_endpoints,16392
arf_partition,wire_length_um,181113
