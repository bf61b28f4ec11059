# power grid
set rail_width 0.018
# the first M5 strap stands one pitch inside the west edge, so that the port wires leaving the
# west pins on M3 and M4 can climb before they meet its via stacks
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 5.7}
# the widths on M7 to M9 are set for the top's 2.0% share of the static drop, which sign-off ir
# checks. M8 and M9 repeat at a fifth of the bump pitch, so every pad lies over two straps of
# each supply.
set strap_m7 {-width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7}
set strap_m8 {-width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5}
set strap_m9 {-width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5}
# the edge strips: M3 straps every 2.7 um join the strip rows to an M4 pair along each strip. The
# pair keeps clear of the die's edge rail, and the M5 straps in the strips keep this far from the
# nearest tensor pin.
set strap_m3 {-width 0.018 -spacing 0.126 -pitch 2.7 -offset 1.6}
set strap_m4 {-width 0.408 -spacing 0.48}
set strip_m4_inset 0.45
set strip_pin_clearance 0.2
set strip_slack 0.2
# M5 feed straps between the tensor pins' wires, one every so many pins, alternately VDD and VSS;
# their single vias stand 48 nm apart, against 34 nm in the via spacing rule
set strip_feed_width 0.024
set strip_feed_every 4
set strip_feed_cut_pitch {V4 0.072 V5 0.08}
# the grid comes this close to a partition, inside the floorplan's halo, so that the rails on the
# halo's edge, the spine's outermost and the strips' innermost, keep their vias
set pdn_halo_y 0.405
set cut_pitch_m6_m7 {0.34 0.08}
set cut_pitch_m8_m9 0.114
set bump_pitch 50.0
set bump_pad 16.0
