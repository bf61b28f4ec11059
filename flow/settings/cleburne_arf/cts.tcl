# timing corners
# setup is repaired at the slow corner and hold at the fast one, in one session
set repair_corners {ss ff}
set setup_margin 10
set hold_margin 3
# every tensor and VRF input has a minimum input delay of zero against the registers' mean arrival,
# and with 5% derates on about 300 ps of latency each bit needs its own delay cell
set hold_delay_cells {*/HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# clock tree
set clock_layers M4-M7
# the register tree runs along the spine. Its two level-1 nets spanned 110 and 150 um with up to 14
# leaves each, with 50 to 152 ps of transition at the leaves at SS and 102 ps of skew between
# registers; with buffers at most 50 um apart and its levels balanced the skew was 81 ps and the
# worst port register 48 ps from the mean, against 64 (scratch trials on run top_route_4's placement)
set clock_buffer_distance 50
# the tree builder takes the partition pins and the clock gates as macro sinks. Clusters of two
# within the spine's height pair each north partition pin with the south one across from it.
set macro_cluster_size 2
set macro_cluster_diameter 30
# each partition pin is moved to within this of its target, one delay buffer at a time
set clock_trim_tolerance 5
set clock_delay_buffer BUFx2_ASAP7_75t_L
# the smallest of them added about 22 ps, and in run top_route_5 four pins stayed 9 to 12 ps early,
# where any of them overshot: the strong SLVT buffers add less
set clock_trim_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
# an early pin first gets a driver of its own at the pin, and the delay buffers go before it. In
# this build's tree (run top_route_9), the delay buffers that drove the pins themselves (BUFx2 in
# LVT and RVT, BUFx3 in RVT) left 72 to 106 ps of transition at SS and 46 to 68 ps at TT there,
# against sign-off's clock limit of 60 ps at TT and the 20 ps at which the partition's view writes
# its clock tree paths and output arcs; on partition 4's pin a BUFx6f in SLVT gave 28 ps at SS and
# 16 ps at FF (scratch session on the tree's database).
# The driver is RVT: sign-off times each tensor input's setup at SS and its hold at FF, so a pin that
# comes later after the registers' mean at SS than at FF has the wider window, and RVT slows more
# from FF to SS than SLVT. With the SLVT driver, the tree of run top_route_11 put partition 4's pin
# 44.4 ps after the mean (view insertion counted) at SS and 37.0 ps at FF, a difference of 7.4 ps
# (10.0 to 16.1 ps on the others), and its tensor write inputs could not meet both margins in the
# hold ECO; the RVT driver took partition 4 to 55.4 and 40.4 ps and every pin's difference up by
# 7.7 to 8.5 ps, the LVT one by about 2.5 ps (scratch session on that tree, placement parasitics,
# before the trims took the mean offset back to the lead)
set clock_pin_driver BUFx6f_ASAP7_75t_R
# a late pin's driving leaf buffer is tried at these sizes, while the pins' total distance from
# their targets falls
set clock_trim_upsize_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_SL}
# the partitions' registers are clocked this much after the top's mean, averaged over SS and FF.
# Sign-off counts each tensor input from a top register that it derates late, against a partition
# pin that it derates early, with no credit for the shared root, so the top's 300 ps to that pin
# cost the partition's window about 30 ps of setup at SS and 20 ps of hold at FF. In run
# top_route_5 every partition's tc_acq_valid and tc_rd_sel inputs (a port buffer and nothing else)
# missed setup at SS by up to 25.6 ps while they kept 17 to 33 ps of hold at FF, and their setup
# rose about 0.84 ps with each ps that the pin came later at SS: the pin of partition 6, which came
# 29 ps late at SS, read -0.1 ps, that of partition 7, 2 ps early, -25.6 ps. No output of a
# partition had less than 70 ps of setup at SS. A lead of 32 ps puts the pins about 34 ps late at SS
# and 30 ps at FF, and the tensor write inputs, whose top hold buffers set their hold at FF, keep
# the setup to trade for it (each pin's setup at SS and hold at FF summed to 1 to 14 ps in that
# run, and a pin 35 ps later at SS and 21 ps at FF adds about 14 to that sum)
set partition_clock_lead 32
# a clock buffer whose driven buffers spread wider than this moves to their middle if that brings
# the port registers nearer the mean; port registers further than the target from the mean are
# moved in the tree (sign-off allows 47 ps at every corner)
set clock_spread_limit 40
set port_skew_target 45
# a port register is clocked earlier only while its data inputs keep this much setup slack, as
# placement estimates it, before hold repair: in run top_route_4 a register moved from +44 to +3 ps
# missed setup by 31 ps at global route behind a hold delay cell
set port_move_setup_floor 60
# and only while the clock slew on the net it joins stays under this, at the worst corner loaded
# (SS), which keeps sign-off's limit of 60 ps at TT with the SS to TT ratio as margin
set port_move_slew_limit 60
# a late port register's leaf buffer is first tried at these sizes, each larger than the last
set port_leaf_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# in shift mode the APB registers take scan_clk through delay buffers on this mux input, until
# their mean arrival is within the tolerance of the core registers'
set apb_scan_clock_pin u_apb_clock_mux.u_mux/B1
set core_scan_clock_pin u_core_clock_mux.u_mux/B1
set scan_clock_repeater BUFx4f_ASAP7_75t_L
# the shift session holds scan_en at these flops' SE pins rather than at the port
set scan_flop_pattern SDFH*
set scan_clock_tolerance 10
# and the session stops if the worse corner is left further than this from the core's mean. The
# delay buffers slow 1.8 times from FF to SS and the core tree's lead over the APB tree 1.48 times,
# so a chain that balances one corner leaves the other apart: in a scratch trial on run
# top_route_4's tree, 23 buffers left the APB registers 33 ps late at SS and 30 ps early at FF,
# which the hold repair then takes on the few paths between the two
set scan_clock_limit 60
set scan_clock_max_buffers 60
# a wire on a partition pin's clock path longer than this at FF gets a buffer midway (see
# flow/top/cts.tcl, long wires)
set clock_wire_limit 10
set clock_wire_buffer BUFx12f_ASAP7_75t_L
# each half of a split wire is split again while over the limit, to this depth (1: one buffer a
# wire)
set clock_wire_depth 1
# a partition pin whose path has such a wire is tried on each buffer of its tree within this distance
# (um), through a driver of its own (see flow/top/cts.tcl, far branches); a source stays if it gains
# the pin's tensor inputs more than the floor (ps) in setup at SS plus the trade times hold at FF, with
# the trims' delay buffers counted at the ratio (in a scratch session on run release_6's tree the
# trims' BUFx2 in LVT and RVT took 1.8 and 2.0 times as long at SS as at FF)
set clock_branch_distance 40
# of them, the nearest few whose output comes at least this much before the pin at FF (ps), since
# each trial times the whole top again: the pin driver takes 11 to 13 ps at FF on that tree
set clock_branch_trials 3
set clock_branch_room 15
# and a source may bring the pin at most this much earlier at FF (ps), about three of the trims'
# delay buffers: in the first trial of the step (run release_7) partition 1's pin, fed from a delay
# buffer 14 um away, came 75 ps earlier at FF and would have needed six
set clock_branch_max_lead 30
set clock_branch_gain_floor 2
set clock_hold_trade 2.3
set clock_trim_ratio 1.8
