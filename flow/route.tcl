source flow/common.tcl
load_corners
read_db $out/4_cts.odb
set_layers
set_routing_layers -clock $clock_layers
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]
set ::clock_tree_built 1
read_constraints $sdc_func
set reports $out/reports

# global route
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/grt_congestion.rpt -verbose

# repair on routed parasitics
estimate_parasitics -global_routing
set grt_wns [sta::worst_slack -max]
set grt_hold [sta::worst_slack -min]
global_route -start_incremental

# electrical repair
# extracted slews read up to 6% above the global-route estimate, so repair keeps a margin, and
# scan_en is repaired with its case analysis lifted, as in the tree stage
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]

# timing repair
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing

# global route judgement
# detailed routing starts only from a global route without overflow and with timing nearly met
set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scenes ff] 0] slack]
set handle [open $reports/grt_summary.txt w]
puts $handle "grt_wns_ps [format %.1f $grt_wns]"
puts $handle "grt_hold_ps [format %.1f $grt_hold]"
puts $handle "wns_ps [format %.1f $setup]"
puts $handle "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $handle "hold_ff_ps [format %.1f $hold]"
puts $handle "utilization [format %.3f [rsz::utilization]]"
close $handle
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/grt_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 > $reports/grt_hold.txt
write_checkpoint 5_1_grt
if {$setup < $grt_setup_floor || $hold < $grt_hold_floor} {
  error "global route leaves setup at [format %.1f $setup] ps and hold at [format %.1f $hold] ps"
}

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -output_maze $out/route_maze.log \
  -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
set handle [open $reports/route_summary.txt w]
puts $handle "router_violations $violations"
close $handle
if {$violations} {
  write_checkpoint 5_route_failed
  error "detailed routing ends with $violations violations, see $reports/route_drc.rpt"
}

write_checkpoint 5_route
