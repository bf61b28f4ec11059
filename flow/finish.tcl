source flow/common.tcl
source flow/clock_skew.tcl
load_corners
read_db $out/5_route.odb
set_layers
set reports $out/reports

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

# database and views
# the router's patches are lost on extraction, so the database and DEF are written first
write_checkpoint 6_final
write_def $out/6_final.def
set physical {}
foreach pattern $physical_cells {
  lappend physical {*}[get_lib_cells -quiet */$pattern]
}
write_verilog -remove_cells $physical $out/6_final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/6_final.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
write_sdc $out/6_final.sdc

# reports
set skew [report_port_skew clk $reports/final_skew.txt]
report_clock_latency -clocks clk > $reports/final_latency.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/final_hold.txt
report_check_types -scenes ss -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scenes ff] 0] slack]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match FILLER* [$master getName]]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
    dict incr flavours $vt
  }
}
set handle [open $reports/final_summary.txt w]
puts $handle "wns_ps [format %.1f $setup]"
puts $handle "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $handle "hold_ff_ps [format %.1f $hold]"
puts $handle "port_skew_ps [format %.1f $skew]"
puts $handle "cells [tcl::mathop::+ {*}[dict values $flavours]]"
puts $handle "cell_area_um2 [format %.1f $area]"
foreach vt $vt_tags {
  puts $handle "cells_[dict get $vt_names $vt] [expr {[dict exists $flavours $vt] ? [dict get $flavours $vt] : 0}]"
}
close $handle

# picture
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png

# stream
# klayout takes the LEF paths of its technology file from the DEF's folder, and loses every via
# without an error when it can't find them, so the run-time copy names them in full
set handle [open $klayout_tech]
set tech [read $handle]
close $handle
set lefs {}
foreach lef [kit_lefs] {
  append lefs "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $tech $lefs tech
set handle [open $out/klayout.lyt w]
puts -nonewline $handle $tech
close $handle
exec klayout -zz -rd design_name=$top -rd in_def=$out/6_final.def -rd in_files=[join [kit_gds] " "] \
  -rd seal_file= -rd layer_map= -rd out_file=$out/6_final.gds -rd tech_file=$out/klayout.lyt \
  -r $stream_script >@ stdout 2>@ stderr
