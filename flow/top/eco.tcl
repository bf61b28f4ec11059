source flow/common.tcl
source flow/top/corners.tcl
source flow/top/reports.tcl
read_db $out/5_3_route.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_layers
set_routing_layers -clock $clock_layers
set_dont_use $dont_use
set reports $out/reports
set block [ord::get_db_block]

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/5_3_route.spef
foreach corner $repair_corners {
  read_spef -corner $corner $out/5_3_route.spef
}
set routed_wns [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]

# cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# electrical repair
# repair skips a net under case analysis, and the scan_en tree left clock-gate SE pins 15 ps over
# the slew limit at global route, so its case analysis is lifted for this step
global_route -start_incremental
set slew_margin 10
set cap_margin 10
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable]

# timing repair
repair_timing -setup -setup_margin $eco_setup_margin
set_dont_use [get_lib_cells */BUF*]
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_buffer_percent $hold_buffer_percent
unset_dont_use [get_lib_cells */BUF*]
set_dont_use $dont_use
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

# the nets of new, resized and moved cells lose their wires, so that the router takes them again
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets rerouted"

# detailed route of the touched nets
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
if {![design_is_routed]} {
  error "nets are left unrouted"
}

set handle [open $reports/eco_summary.txt w]
puts $handle "routed_wns_ps [format %.1f $routed_wns]"
puts $handle "routed_hold_ps [format %.1f $routed_hold]"
puts $handle "cells_changed $changed"
puts $handle "nets_rerouted [dict size $touched]"
puts $handle "router_violations $violations"
close $handle
write_checkpoint 5_4_eco
