# hold ECO, first session: the shift-mode table
# OpenSTA times one mode a session, so the shift-mode hold slack of every endpoint near a miss is
# written here, and the functional session that chooses the cells (hold_choose.tcl) reads it.
source flow/common.tcl
set repair_corners $hold_eco_corners
source flow/top/corners.tcl
source flow/top/hold_common.tcl
read_db $out/5_4_eco.odb
set_layers

# extracted parasitics, which the functional session reads too
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/hold_eco.spef
foreach corner $repair_corners {
  read_spef -corner $corner $out/hold_eco.spef
}

# scan_clk's input buffer as the ECO leaves it (flow/settings/cleburne_arf/finish.tcl)
set buffer [scan_clock_input_buffer]
$buffer swapMaster [[ord::get_db] findMaster $scan_clock_input_cell]

# shift constraints with scan_en held at the flops (flow/top/shift_constraints.tcl)
set ::clock_tree_built 1
source flow/top/shift_constraints.tcl

set count 0
set handle [open $out/reports/hold_eco_shift.txt w]
foreach path [find_timing_paths -path_delay min -slack_max $hold_eco_window -group_path_count 1000000 -endpoint_path_count 1] {
  puts $handle "[get_full_name [get_property $path endpoint]] [format %.2f [get_property $path slack]]"
  incr count
}
close $handle
puts "hold_table: $count shift-mode endpoints within $hold_eco_window ps of a hold miss, worst [format %.2f [sta::worst_slack -min]] ps"
