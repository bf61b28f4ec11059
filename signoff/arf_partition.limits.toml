# Cleburne-ARF partition: the specification's limits
kind = "block"
kit = "asap7"

# partition estimate 22,000 cells; ceiling at twice that
cells = 44000

# 0.4% of the 2.4% full-load drop budget (see the top level)
[limits]
ir_drop_pct = 0.4

# partitions route on M1 to M6 only; the top owns M7 to M9 above them
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock 1.06 GHz at SS; scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
