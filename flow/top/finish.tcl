source flow/common.tcl
source flow/top/corners.tcl
source flow/top/reports.tcl
read_db $out/5_5_hold.odb
set reports $out/reports

# fill
# plain fillers only, since decap cells placed after routing can break spacing to the wires
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

# views
# the database and DEF are written before extraction, which drops the router's patches
write_checkpoint 6_final
write_def $out/6_final.def
set physical {}
foreach pattern $physical_cells {
  lappend physical {*}[get_lib_cells -quiet */$pattern]
}
write_verilog -remove_cells $physical $out/6_final.v

# parasitics
# the kit has one set of extraction rules, read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/6_final.spef
foreach corner $repair_corners {
  read_spef -corner $corner $out/6_final.spef
}

# final reports
set ::clock_tree_built 1
read_constraints $sdc_func
set_layers
report_clock_arrivals $reports/final_clock.txt
report_stage final

# picture
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png
