# Cleburne-ARF macro, top level: the specification's limits
kind = "block"
kit = "asap7"

# top logic estimate 16,000 cells; ceiling at twice that
cells = 32000

# 3% per rail at 1.25 times full-load power is 2.4% at full load,
# shared as 2.0% at the top (bumps to partition pins and top cells)
# and 0.4% inside each partition
[limits]
ir_drop_pct = 2.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock 1.06 GHz at SS; APB and scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# tensor interface: 65% of the period outside the block
[[timing.port]]
name = ["tc*"]
modes = ["func"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]

# vector register file channels and collector commands
[[timing.port]]
name = ["vrf_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# APB: half of its period
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan ports in functional mode, where scan_en is low
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# scan shift: half of the shift period at every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drivers and loads at every port, in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput of the sustained workload
[[goal]]
figure = "bench_drain_cycles_per_row"
max = 2.0

[[goal]]
figure = "bench_tensor_accesses_per_cycle"
min = 2.0

# macro outline with the partitions at 52% utilization after routing
[[goal]]
figure = "die_area_um2"
max = 68000
