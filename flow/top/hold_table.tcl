# hold ECO, a corner's shift-mode session: the shift-mode table, and the delay cells tried on the
# shift-only endpoints
# OpenSTA times one mode a session, so the shift-mode hold slack of every endpoint near a miss at
# this corner (HOLD_CORNER) is written here, for the session that chooses the cells
# (hold_combine.tcl).
source flow/common.tcl
source flow/top/hold_common.tcl
set corner [open_corner_session]

# scan_clk's input buffer as the ECO leaves it (flow/settings/cleburne_arf/finish.tcl)
set buffer [scan_clock_input_buffer]
$buffer swapMaster [[ord::get_db] findMaster $scan_clock_input_cell]

# shift constraints with scan_en held at the flops (flow/top/shift_constraints.tcl)
set ::clock_tree_built 1
source flow/top/shift_constraints.tcl

set table {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_eco_window -group_path_count 1000000 -endpoint_path_count 1] {
  dict set table [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set records {}
dict for {name slack} $table {
  lappend records [list $name [format %.4f $slack]]
}
write_records [hold_file $out/reports shift_$corner] $records
puts "hold_table: $corner: [dict size $table] shift-mode endpoints within $hold_eco_window ps of a hold miss, worst [format %.2f [sta::worst_slack -min]] ps"

# A scan flop's scan input is timed in shift mode only: the functional mode holds scan_en low, so
# the functional sessions see no path to it and cannot choose its cell. Run top_route_7 left one
# such pin 4.9 ps short of hold at SS. Each scan input in the table is tried here with each delay
# cell in order of delay, and hold_combine.tcl gives a pin short of the hold margin the first cell
# that brings it to the margin at every corner; its setup in shift has the whole shift period.
set records {}
set count 0
dict for {name slack} $table {
  if {![regexp {/SI$} $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match $scan_flop_pattern [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lassign [pin_location $iterm] x y
  lappend records [list P $name [format %.3f $x] [format %.3f $y]]
  set inst [insert_delay_cell $pin [lindex $hold_eco_cells 0] $x $y]
  foreach cell $hold_eco_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    if {![llength $paths]} {
      error "$name: no shift-mode hold path with a delay cell"
    }
    lappend records [list O $name $cell [format %.4f [get_property $paths slack]]]
  }
  remove_delay_cell $inst $iterm
  incr count
}
write_records [hold_file $out shift_options_$corner] $records
puts "hold_table: $corner: $count scan inputs tried with each delay cell"
