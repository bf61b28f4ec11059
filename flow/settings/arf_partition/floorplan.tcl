# floorplan
# the core is sized for the routed cell area: scan netlist area times growth over utilization.
# The growth is the one measured in run partition_route_3, whose routed cells (3,073.3 um2) were
# 1.172 times the scan netlist's (2,622.7 um2)
set utilization 0.52
set growth 1.172
set aspect 1.0
set core_margin 1.08
set pin_layer M5
set pin_width 0.024
set pin_depth 0.192
set pin_order constraints/arf_partition.pins
set min_layer M1
set max_layer M6
set signal_layers M2-M6
