# eco
# the routed top is repaired once more on its extracted parasitics
set eco_setup_margin 5
set eco_hold_margin 3

# hold ECO on the routed top
# sign-off times each tensor input from the top register nearest the mean arrival, derated late,
# against the partition pin derated early, with no credit for their shared tree. After the ECO
# above, run top_route_6 missed hold at the partition pins by up to 14.9 ps at FF in func and
# 19.8 ps in shift, with setup at SS left over on most of those pins. A delay cell before each
# such pin moves hold by its FF delay and setup by its SS delay, about twice as much with the
# derates and both edges, so the cells come from the fastest threshold voltage, whose SS to FF
# ratio is the lowest of the kit's (BUFx2 and HB1xp67 to HB4xp67, 2.3 to 2.5 in SLVT against 2.6 to
# 2.7 in LVT, from the kit's tables with both edges and the derates). The hold buffers that global
# routing put before those pins are mostly RVT, which costs more setup for their hold: each
# endpoint's own buffers may also go to SLVT (or to RVT, for a little hold). The options are tried
# in the functional session at SS, TT and FF on the extracted parasitics, and each endpoint takes
# the one with the largest lesser margin, with setup kept above its margin (hold_choose.tcl).
set hold_eco_cells {BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL}
# Two passes. After the first, run top_route_7 met functional hold and setup in sign-off, but
# missed shift-mode hold by up to 3.2 ps at FF on 53 of partition 4's tensor write inputs: sign-off
# read their shift hold 3.4 ps below their functional hold, where the first pass's shift table
# (taken before its cells went in) had allowed less, and the first pass kept setup at its margin.
# Most of those pins had 10 to 14 ps of setup at SS left over, and a few only 2.5 to 4.7 ps. The
# second pass measures both modes again on the first pass's database, may put another delay cell
# in place of the first pass's one, tries the buffers before it in LVT as well, and may let setup
# fall to its floor of 0 ps so that a pin with little room shares it between setup and hold (per
# pass: the setup floor, and the threshold voltages tried on the buffers)
set hold_eco_passes 2
set hold_eco_setup_floors {2 0}
set hold_eco_chain_configs {{SL R} {SL L R}}
# In a trial of the second pass on partition 4's worst pins, the step from one SLVT delay cell to
# the next moved hold at FF by 4 to 6 ps, more than the window of the pins with 3 to 5 ps of setup,
# while an SLVT buffer before the pin with a smaller SLVT delay cell after it would have met both.
# So where no option meets both margins, the second pass also tries the delay cell in LVT and a
# second delay cell between it and the endpoint (per pass: whether these finer steps are tried)
set hold_eco_fine_search {0 1}
set hold_eco_fine_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
set hold_eco_extra_cells {BUFx2_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL}
# The nets of a new delay cell have no parasitics while the cells are chosen, and routing them cost
# setup at SS: the first pass of run top_route_7 chose to a floor of 2 ps and its final report read
# +1.1 ps, and the second pass of run top_route_8 read +0.7 to +1.6 ps on partition 4's three worst
# pins where sign-off read -0.6 to -0.07 ps. Each option with a new cell counts its setup this much
# lower (ps), so that a pin with little room shares it as it will be once routed.
set hold_eco_route_allowance 2
set hold_eco_corners {ss tt ff}
# An instance input over its transition limit on the routed top gets a repeater midway from its
# driver, since the ECO's threshold voltage swaps cannot shorten a wire: after routing, partition
# 3's scan_in took 101 ps at SS against the view's limit of 80 ps, from a BUFx6f in SLVT over
# 25.7 fF (run top_route_9, after the ECO stage)
set hold_eco_slew_repeater BUFx6f_ASAP7_75t_SL
set hold_eco_hold_margin 2
set hold_eco_setup_margin 2
# Where the window allows, setup keeps this much more (ps): the partition's view gives its clock pin
# the clock net's whole capacitance, and the top's pin driver takes longer into it than into the
# net's resistance and capacitance in flat timing, so flat timing clocks the partition's registers
# earlier and reads each tensor input's setup about 4 ps worse than sign-off does (run top_route_9:
# 21.9 against 18.2 ps of driver delay on partition 7's pin, the clock 3.9 ps earlier at the root
# buffer). Where no option keeps both margins, sign-off's margins alone are shared.
set hold_eco_view_allowance 4
# endpoints within this much of a hold miss in either mode are read from the sessions
set hold_eco_window 10
# scan_clk's input buffer drove its 27 fF at 83 ps of slew in run top_route_6, and every register's
# and partition pin's shift-mode arrival took that path, derated both ways: a BUFx6f in SLVT gave
# the tensor write inputs 2.2 ps more hold at FF and the worst SS endpoint 3.0 ps, in a trial on
# that run's sign-off database
set scan_clock_input_cell BUFx6f_ASAP7_75t_SL
