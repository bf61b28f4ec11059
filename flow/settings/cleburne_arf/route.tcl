# routing
# the first detailed route left M2 to M4 with 8,684 violations after its first pass and M7 almost
# empty, so global routing reserves more of the lower layers
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.2 M7 0.1}
set route_iterations 12

# repair at global routing
# hold repair here may spend setup slack down to -8 ps. Global routing's parasitics read setup
# 12 ps worse than sign-off's extraction on the same tensor inputs in run top_route_5 (-38.0 against
# -25.6 ps), and the tensor write inputs need hold delay that only their setup can pay for: with the
# partition pins 32 ps after the mean, the tree stage of run top_route_6 left hold at -20.1 ps on
# them with setup at +14.4 ps under a setup margin of 10 ps, and its first global routing stage,
# with a margin of 0, stopped at setup -2.2 ps and hold -3.7 ps
set hold_setup_margin -8
# and keeps 8 ps of hold, against 3 ps before routing. It sees only the functional mode, and in
# shift mode the tensor inputs read 5 ps less hold at FF, through scan_clk's own path to the clock
# mux (run top_route_5: -4.2 ps in shift against +0.8 ps in func on partition 6's write inputs)
set hold_margin 8
