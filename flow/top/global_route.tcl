source flow/common.tcl
source flow/top/corners.tcl
source flow/top/reports.tcl
read_db $out/5_1_cts.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_layers
set_routing_layers -clock $clock_layers
set_dont_use $dont_use
set reports $out/reports

# global route
# any overflow stops the stage here, before detailed routing
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# the report file's name is substituted here, since the router keeps it for the incremental
# routes and an unsubstituted name stopped run top_route_6 when one of them wrote markers
tee -file $reports/grt.log "global_route -congestion_report_file $reports/grt_congestion.rpt -verbose"

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
set_dont_use [get_lib_cells */BUF*]
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent
unset_dont_use [get_lib_cells */BUF*]
set_dont_use $dont_use

# a delay cell on a port net can take the setup slack of a clock gate's enable on the same net.
# One more pass of setup repair gives it back, and plain buffers close the hold that it leaves.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent

# legalize the repairs and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt

# hold after legalization
# legalizing the repairs moves cells, and the fast corner then lost up to 9 ps on scan stitches
# and collector inputs, so hold is repaired once more on the rerouted nets
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_hold.rpt
check_placement -verbose
global_connect

# reports
estimate_parasitics -global_routing
report_clock_arrivals $reports/grt_clock.txt
report_stage grt
write_guides $out/route.guide
write_checkpoint 5_2_grt

# congestion map
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} $reports/grt_congestion.png
