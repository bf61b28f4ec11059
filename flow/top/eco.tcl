source flow/common.tcl
source flow/top/corners.tcl
source flow/top/reports.tcl
read_db $out/5_3_route.odb
set_layers
set_dont_use $dont_use
set reports $out/reports
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/5_3_route.spef
foreach corner $repair_corners {
  read_spef -corner $corner $out/5_3_route.spef
}

# the port budgets count from the register nearest the mean, which is chosen with the wires read
set ::clock_tree_built 1
read_constraints $sdc_func
set routed_wns [sta::worst_slack -max]
set routed_hold [sta::worst_slack -min]

# setup
# the ECO changes threshold voltage alone, which keeps every footprint and pin, so no wire is
# touched. A detailed route over the routed top after incremental global routing left half a
# million violations in its first pass.
# The global router's callbacks on a cell swap need its incremental mode, which is never ended,
# so no guide changes either.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap

# hold delay cells on failing setup paths
# the hold delay cells are dont_use outside hold repair, so the swap above leaves them alone. A
# delay cell that global routing put on a port net for one register's hold also slows the other
# loads of that net: in run top_route_6 one before vrf_wr_valid's port buffer took 87 ps of a clock
# gate enable's setup at SS. Such a cell takes the next faster threshold voltage, so long as the
# worst hold slack gets no worse.
set faster {R L L SL}
set delay_swaps 0
foreach end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
  foreach point [get_property $end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {![llength $cell] || ![regexp {^(HB[0-9]xp67_ASAP7_75t_)([A-Z]+)$} [get_property $cell ref_name] -> stem vt] \
        || ![dict exists $faster $vt]} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set replacement [[ord::get_db] findMaster $stem[dict get $faster $vt]]
    if {$replacement eq "NULL" || [$replacement getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    set hold_before [sta::worst_slack -min]
    set setup_before [sta::worst_slack -max]
    $inst swapMaster $replacement
    if {[sta::worst_slack -min] < min($hold_before, 0.0) || [sta::worst_slack -max] < $setup_before} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    incr delay_swaps
  }
}
set eco_wns [sta::worst_slack -max]

# hold
# the cell that drives a missed capture takes the next slower threshold voltage, so long as the
# worst setup slack gets no worse
set slower {SL L L R}
set swaps 0
for {set pass 0} {$pass < 4} {incr pass} {
  set drivers {}
  foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 500 -endpoint_path_count 1] {
    set net [get_nets -quiet -of_objects [get_property $path endpoint]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] || ![dict exists $slower $vt]} {
      continue
    }
    set replacement [[ord::get_db] findMaster $stem[dict get $slower $vt]]
    if {$replacement eq "NULL"} {
      continue
    }
    set before_swap [sta::worst_slack -max]
    $inst swapMaster $replacement
    if {[sta::worst_slack -max] < min($before_swap, 0.0)} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    incr changed
  }
  incr swaps $changed
  if {!$changed} {
    break
  }
}
set eco_hold [sta::worst_slack -min]

# slew
# the driver of a pin over the slew limit takes the next faster threshold voltage, so long as the
# worst hold slack gets no worse. After global routing the scan enable tree, whose nets are under
# case analysis in every repair, drove SE pins up to 47 ps over the limit, and a few data nets
# were over too (run top_route_3).
set slew_before [sta::max_slew_violation_count]
set slew_swaps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set drivers {}
  foreach pin [slew_violator_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {[get_property $pin direction] eq "output" || $net eq ""} {
      set outputs [list $pin]
    } else {
      set outputs [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    foreach output $outputs {
      dict set drivers [get_full_name [get_cells -of_objects $output]] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] || ![dict exists $faster $vt]} {
      continue
    }
    set replacement [[ord::get_db] findMaster $stem[dict get $faster $vt]]
    if {$replacement eq "NULL" || [$replacement getWidth] != [[$inst getMaster] getWidth]} {
      continue
    }
    set before_swap [sta::worst_slack -min]
    $inst swapMaster $replacement
    if {[sta::worst_slack -min] < min($before_swap, 0.0)} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    incr changed
  }
  incr slew_swaps $changed
  if {!$changed} {
    break
  }
}
set slew_after [sta::max_slew_violation_count]

set handle [open $reports/eco_summary.txt w]
puts $handle "routed_wns_ps [format %.1f $routed_wns]"
puts $handle "routed_hold_ps [format %.1f $routed_hold]"
puts $handle "delay_cell_swaps $delay_swaps"
puts $handle "eco_wns_ps [format %.1f $eco_wns]"
puts $handle "hold_swaps $swaps"
puts $handle "eco_hold_ps [format %.1f $eco_hold]"
puts $handle "slew_swaps $slew_swaps"
puts $handle "slew_violations $slew_before to $slew_after"
close $handle
puts "eco: setup [format %.1f $routed_wns] to [format %.1f $eco_wns] ps, hold [format %.1f $routed_hold] to [format %.1f $eco_hold] ps, $swaps hold swaps"
puts "eco: $slew_swaps slew swaps, pins over the slew limit $slew_before to $slew_after"

# swap list
# extraction drops the router's patches from the database in memory, so the swaps are written out
# and made on the routed database in a session of its own
set handle [open $out/eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $handle "[$inst getName] $master"
    incr count
  }
}
close $handle
puts "eco: $count cells change threshold voltage"
