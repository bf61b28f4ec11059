# timing views
# the views are written with the transitions that the parent delivers in place of driving cells:
# the clock's at its pins (the top delivered 18.7 ps at the partitions' clock pins at FF in run
# top_route_4). The data inputs' setup and hold arcs are tables over these transitions, and each
# input pin carries the largest as its max_transition, which the parent's repair and sign-off
# hold it to. In run top_route_4 the collector write data reached the partitions with 64 ps of
# transition at SS (median of 1,024 pins, 77 ps at the 90th percentile), and the worst inputs,
# long scoreboard and scan wires, with up to 328 ps
# The data inputs' setup and hold arcs are tables over both the clock pin's transition and the
# input transition (flow/top/abstract.tcl): in runs top_route_7 and top_route_8 the top delivered
# 29 to 105 ps at SS to the partitions' clock pins, through the delay buffers that trim each pin's
# arrival, and the capture latency inside follows it. The clock tree paths and the output arcs are
# written at view_clock_transition alone.
set view_clock_ports {clk}
set view_clock_transition 20
set view_clock_transitions {20 40 80 120}
set view_input_transitions {5 20 40 80}
