# hold ECO, first session of a pass: the shift-mode table, and the cells of the shift-only endpoints
# OpenSTA times one mode a session, so the shift-mode hold slack of every endpoint near a miss is
# written here, and the functional session that chooses the cells (hold_choose.tcl) reads it.
source flow/common.tcl
set repair_corners $hold_eco_corners
source flow/top/corners.tcl
source flow/top/hold_common.tcl
read_db [hold_input_db]
set_layers

# extracted parasitics, which the functional session reads too
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef [hold_file $out spef spef]
foreach corner $repair_corners {
  read_spef -corner $corner [hold_file $out spef spef]
}

# scan_clk's input buffer as the ECO leaves it (flow/settings/cleburne_arf/finish.tcl)
set buffer [scan_clock_input_buffer]
$buffer swapMaster [[ord::get_db] findMaster $scan_clock_input_cell]

# shift constraints with scan_en held at the flops (flow/top/shift_constraints.tcl)
set ::clock_tree_built 1
source flow/top/shift_constraints.tcl

set count 0
set table {}
set handle [open [hold_file $out/reports shift] w]
foreach path [find_timing_paths -path_delay min -slack_max $hold_eco_window -group_path_count 1000000 -endpoint_path_count 1] {
  set name [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  dict set table $name $slack
  puts $handle "$name [format %.2f $slack]"
  incr count
}
close $handle
puts "hold_table: $count shift-mode endpoints within $hold_eco_window ps of a hold miss, worst [format %.2f [sta::worst_slack -min]] ps"

# A scan flop's scan input is timed in shift mode only: the functional mode holds scan_en low, so
# the functional session sees no path to it and cannot choose its cell. Run top_route_7 left one
# such pin 4.9 ps short of hold at SS. Each scan input short of the hold margin here takes the first
# delay cell in order of delay that brings it to the margin at every corner; its setup in shift has
# the whole shift period.
set choices {}
set short {}
dict for {name slack} $table {
  if {$slack >= $hold_eco_hold_margin || ![regexp {/SI$} $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match $scan_flop_pattern [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lassign [pin_location $iterm] x y
  set inst [insert_delay_cell $pin [lindex $hold_eco_cells 0] $x $y]
  set chosen ""
  foreach cell $hold_eco_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    set new_slack [get_property $paths slack]
    if {$new_slack >= $hold_eco_hold_margin} {
      set chosen $cell
      break
    }
  }
  remove_delay_cell $inst $iterm
  if {$chosen eq ""} {
    lappend short "$name [format %.2f $slack] to [format %.2f $new_slack] with [lindex $hold_eco_cells end]"
    set chosen [lindex $hold_eco_cells end]
  }
  lappend choices [list $name $chosen $x $y]
  puts "hold_table: $name shift hold [format %.2f $slack] ps takes $chosen, [format %.2f $new_slack] ps"
}
set handle [open [hold_file $out shift_cells] w]
foreach choice $choices {
  puts $handle [join $choice " "]
}
close $handle
foreach line $short {
  puts "hold_table: short of the margin: $line"
}
puts "hold_table: [llength $choices] shift-only scan inputs take a delay cell"
