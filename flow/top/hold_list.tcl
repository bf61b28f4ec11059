# hold ECO, a corner's functional session: the endpoints near a hold miss, and the instance inputs
# over their transition limit, at this corner (HOLD_CORNER)
source flow/common.tcl
source flow/top/hold_common.tcl
set corner [open_corner_session]
set ::clock_tree_built 1
read_constraints $sdc_func

# endpoints: name, hold slack
set records {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_eco_window -group_path_count 1000000 -endpoint_path_count 1] {
  lappend records [list [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]]
}
write_records [hold_file $out/reports func_$corner] $records

# endpoints short of the setup margin and the view's allowance: name, setup slack. The ECO before
# this one repaired setup with three corners loaded, whose port budgets count from another reference
# register than sign-off's at each corner; in run top_route_11 it left four tensor write inputs of
# partitions 3 and 7 at -7.0 to -8.5 ps at SS where it read +1.8 ps or more. Their options here
# include the buffers before them in SLVT, with no delay cell.
set records {}
foreach path [find_timing_paths -path_delay max -slack_max [expr {$hold_eco_setup_margin + $hold_eco_view_allowance}] \
    -group_path_count 1000000 -endpoint_path_count 1] {
  lappend records [list [get_full_name [get_property $path endpoint]] [format %.4f [get_property $path slack]]]
}
write_records [hold_file $out/reports setup_$corner] $records

# slew repeaters
# each instance input over its transition limit gets a repeater midway from its driver, which
# hold_insert.tcl puts in before the pin's delay cell; the delay cells are chosen without it.
# Records: R pin cell x y, or N pin reason where none can go.
set slew {}
foreach pin [slew_violator_pins] {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
    lappend slew [list N $name "not an instance input"]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    lappend slew [list N $name "driven from a port"]
    continue
  }
  lassign [pin_location $iterm] x y
  lassign [pin_location $driver] driver_x driver_y
  lappend slew [list R $name $hold_eco_slew_repeater [format %.3f [expr {($x + $driver_x) / 2.0}]] \
    [format %.3f [expr {($y + $driver_y) / 2.0}]]]
}
write_records [hold_file $out slew_$corner] $slew

# the worst slacks before the pass, for its summary
write_records [hold_file $out/reports worst_$corner] [list \
  [list func_hold_ps [format %.2f [sta::worst_slack -min]]] \
  [list func_setup_ps [format %.2f [sta::worst_slack -max]]]]
puts "hold_list: $corner: [llength $records] functional endpoints short of the setup margin, [llength $slew] pins over their transition limit"
