set top cleburne_arf
set sdc_func constraints/cleburne_arf.func.sdc
set sdc_shift constraints/cleburne_arf.shift.sdc

# synthesis
# the partitions are hardened apart and stay black boxes here
set rtl_fallback [concat rtl/arf_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/arf_pkg.sv]]
set blackboxes {arf_partition}
set flatten 1
set abc_delay 943

# threads
# the top runs beside the partition's 8-thread runs on the 15 cores, at a fixed count of its own
set threads 6

# partition views
# the partition is linked from its abstract, so every OpenROAD session of the top reads that LEF
# after the kit's
set partition arf_partition
set partition_views build/arf_partition/views
if {[llength [info procs kit_lefs]] && ![llength [info procs kit_cell_lefs]]} {
  rename kit_lefs kit_cell_lefs
  proc kit_lefs {{vts ""}} {
    return [concat [kit_cell_lefs $vts] [list $::partition_views/$::partition.lef]]
  }
}

# scan
# chains 0 to 3 pass only through the partitions, chain 4 is the top logic
set scan_enable scan_en
set scan_input {scan_in[4]}
set scan_output {scan_out[4]}
set scan_exclude {}
set scan_first_stages {*.stage1*}

# floorplan
set north_row {u_partition0 u_partition1 u_partition2 u_partition3}
set south_row {u_partition4 u_partition5 u_partition6 u_partition7}
# the core stops one row short of the north and south edges, so that the edge rails keep their vias
set edge_margin 0.27
set strip_depth 2.16
set halo_y 0.54
# every partition pin faces an edge strip or the spine, so a channel carries no signal and needs
# only the halos on its two sides
set channel_min 2.16

# spine
# the column stages sit in the spine and every other top cell west of its west end. The count of
# nets through that end sets the spine height.
set spine_cells {
  col_*
  u_crossbar.column_return_*
  u_crossbar.gen_column*.u_column.north_*
  u_crossbar.gen_column*.u_column.south_*
  u_crossbar.gen_column*.u_column.return_*
  u_crossbar.gen_column*.u_column.u_*
}
set spine_layers {M4 M6}
set spine_track_derating 0.25
set spine_track_share 0.7

# west region
set growth 1.2
set west_utilization 0.5

# pins
set edge_pin_layer M5
set west_pin_layer M4
set pin_width 0.024
set pin_depth 0.192
set west_pins_south {paddr* psel penable pwrite pwdata* prdata* pready pslverr pclk presetn vrf_wr_*}
set west_pins_spine {vrf_cmd_* clk rst_n scan_clk test_mode scan_en scan_in* scan_out*}
set west_pins_north {vrf_rd_*}
set min_layer M1
set max_layer M7
set signal_layers M2-M7

# power grid
set rail_width 0.018
# the first M5 strap stands one pitch inside the west edge, so that the port wires leaving the
# west pins on M3 and M4 can climb before they meet its via stacks
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 5.7}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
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

# placement
# the top logic is kept together near its pins rather than spread over the spine's free rows
set place_density 0.55
set clock_ports {clk pclk scan_clk}
set case_ports {test_mode scan_en}
set max_fanout 24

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
# the tree builder takes the partition pins and the clock gates as macro sinks. Clusters of two
# within the spine's height pair each north partition pin with the south one across from it.
set macro_cluster_size 2
set macro_cluster_diameter 30
# each partition pin is moved to within this of its target, one delay buffer at a time
set clock_trim_tolerance 5
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_trim_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R}
# the partitions' registers are clocked this much after the top's mean: their tensor inputs had
# 9.1 ps less setup slack than their outputs' 58 ps at SS where a pin came early (run top_route_3)
set partition_clock_lead 10
# a clock buffer whose driven buffers spread wider than this moves to their middle if that brings
# the port registers nearer the mean; port registers further than the target from the mean are
# moved in the tree (sign-off allows 47 ps at every corner)
set clock_spread_limit 40
set port_skew_target 45
# a port register is clocked earlier only while its data inputs keep this much setup slack, as
# placement estimates it, before hold repair: in run top_route_4 a register moved from +44 to +3 ps
# missed setup by 31 ps at global route behind a hold delay cell
set port_move_setup_floor 60
# in shift mode the APB registers take scan_clk through delay buffers on this mux input, until
# their mean arrival is within the tolerance of the core registers'
set apb_scan_clock_pin u_apb_clock_mux.u_mux/B1
set core_scan_clock_pin u_core_clock_mux.u_mux/B1
set scan_clock_repeater BUFx4f_ASAP7_75t_L
# the shift session holds scan_en at these flops' SE pins rather than at the port
set scan_flop_pattern SDFH*
set scan_clock_tolerance 10
set scan_clock_max_buffers 60

# routing
# the first detailed route left M2 to M4 with 8,684 violations after its first pass and M7 almost
# empty, so global routing reserves more of the lower layers
set layer_adjustments {M2 0.5 M3 0.4 M4 0.3 M5 0.25 M6 0.2 M7 0.1}
set route_iterations 12

# eco
# the routed top is repaired once more on its extracted parasitics
set eco_setup_margin 5
set eco_hold_margin 3
