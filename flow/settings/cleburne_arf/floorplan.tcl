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

# the M6 straps, which the power grid lays and the floorplan aligns the partitions to
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
