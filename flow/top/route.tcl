source flow/common.tcl
load_kit
read_db $out/5_2_grt.odb
set_layers
set_routing_layers -clock $clock_layers
set reports $out/reports

# detailed route
# the router follows the global route's guides, which the database holds. Its iterations are
# capped, since a count that has stopped falling only grows the run.
detailed_route -output_drc $reports/route_drc.rpt -output_maze $out/maze.log \
  -droute_end_iter $route_iterations -drc_report_iter_step 4 -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/route_antennas.txt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

set handle [open $reports/route_summary.txt w]
puts $handle "router_violations $violations"
close $handle
puts "router_violations $violations"
write_checkpoint 5_3_route
