source flow/common.tcl
load_kit
read_db $out/3_pdn.odb
read_constraints $sdc_func
set_layers
set_dont_use $dont_use

# a fanout limit of the flow alone, so that repair builds trees for the wide selects and scan_en
set_max_fanout $max_fanout [current_design]

# global placement
# the target density sits a margin above the cells' own share of the core, so that the array spreads evenly
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set density [expr {$cell_area / ([$core dx] * double([$core dy])) + $density_margin}]
global_placement -timing_driven -density $density

# scan chain
# one chain in serpentine bands from north to south, each band as high as a stitch is long on average,
# so that it ends at the west end of the inner edge beside scan_out
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set band [expr {sqrt(3.0 * [$core dx] * [$core dy] / [llength $flops])}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {int(($y - [$core yMin]) / $band)}]
  set along [expr {$row % 2 ? $x : -$x}]
  lappend keyed [list [expr {-$row}] $along $inst]
}
set previous [[$block findBTerm $scan_input] getNet]
set position 0
set handle [open $out/reports/scan_chain.txt w]
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
  set inst [lindex $entry 2]
  [$inst findITerm SI] connect $previous
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block scan_net_$position]
  }
  set previous [$output getNet]
  puts $handle [$inst getName]
  incr position
}
close $handle

# the last flop drives scan_out through the buffer that the scan stage left for it
set driver [$block findInst scan_out_driver]
[$driver findITerm A] connect $previous
puts "scan: one chain of [llength $flops] flops, bands of [format %.2f [expr {$band / $dbu}]] um"

# constraint checks
# the chain is stitched, so every endpoint and port must now be constrained
tee -quiet -variable setup_log {check_setup -verbose}
if {[string trim $setup_log] ne ""} {
  puts $setup_log
  error "check_setup found unconstrained or unclocked paths"
}

# repair
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
estimate_parasitics -placement
set legal_wns [sta::worst_slack -max]

# timing repair
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# reports
set reports $out/reports
set handle [open $reports/place_worst.txt w]
puts $handle [format "%-10s %-40s %s" slack_ps startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  puts $handle [format "%-10.1f %-40s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -from [get_ports {tc_wr_sel* tc_wr_data*}] -group_path_count 10 -format end > $reports/place_tc_wr.txt
report_checks -path_delay max -from [get_ports {tc_wr_sel* tc_wr_data*}] -fields {slew cap fanout} -digits 1 >> $reports/place_tc_wr.txt
report_checks -path_delay min -group_path_count 5 -format end > $reports/place_hold.txt
# a path object lives only until the next timing query, so its slack is read at once
set tensor_write [get_property [lindex [find_timing_paths -path_delay max -from [get_ports {tc_wr_sel* tc_wr_data*}]] 0] slack]
set handle [open $reports/place_summary.txt w]
puts $handle "legal_wns_ps [format %.1f $legal_wns]"
puts $handle "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $handle "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $handle "tc_wr_slack_ps [format %.1f $tensor_write]"
puts $handle "utilization [format %.3f [rsz::utilization]]"
foreach vt $vt_tags {
  puts $handle "cells_[dict get $vt_names $vt] [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$vt"]]"
}
close $handle

# picture
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png

write_checkpoint 4_place
