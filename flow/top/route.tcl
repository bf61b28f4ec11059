source flow/common.tcl
load_kit
read_db $out/5_2_grt.odb
set_layers
set_routing_layers -clock $clock_layers
set reports $out/reports

# detailed route
# the router reads the guides of the global route in the database
detailed_route -output_drc $reports/route_drc.rpt -output_maze $out/maze.log \
  -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/route_antennas.txt

if {![design_is_routed]} {
  error "nets are left unrouted"
}
write_checkpoint 5_3_route
