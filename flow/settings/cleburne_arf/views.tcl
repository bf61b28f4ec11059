# timing views
# the views are written with the transitions that the parent delivers in place of driving cells:
# the clock's at its pins (the top delivered 18.7 ps at the partitions' clock pins at FF in run
# top_route_4). The data inputs' setup and hold arcs are tables over these transitions, and each
# input pin carries the largest as its max_transition, which the parent's repair and sign-off
# hold it to. In run top_route_4 the collector write data reached the partitions with 64 ps of
# transition at SS (median of 1,024 pins, 77 ps at the 90th percentile), and the worst inputs,
# long scoreboard and scan wires, with up to 328 ps
# The macro's views take one clock transition: a second index over it quadruples the session
# that writes the macro's arcs (about 40 minutes a corner with one), and the hand-off manifest says
# that the macro's arcs have no index over the clock transition.
set view_clock_ports {clk pclk}
set view_clock_transition 20
set view_clock_transitions {20}
set view_input_transitions {5 20 40 80}
