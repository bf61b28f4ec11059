# hold ECO, first session of a pass: the extracted parasitics, which each corner's session reads
source flow/common.tcl
load_kit
source flow/top/hold_common.tcl
read_db [hold_input_db]
set_layers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef [hold_file $out spef spef]
puts "hold_extract: [hold_file $out spef spef]"
