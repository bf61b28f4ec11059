# hold ECO, second session: the delay cells, chosen in the functional mode
# Each endpoint near a hold miss in either mode gets a delay cell right before it. The cells are
# tried here one by one on the extracted parasitics at SS, TT and FF, and the choices are written
# out for the session on the routed database (hold_insert.tcl).
source flow/common.tcl
set repair_corners $hold_eco_corners
source flow/top/corners.tcl
source flow/top/hold_common.tcl
read_db $out/5_4_eco.odb
set block [ord::get_db_block]
set reports $out/reports
set_layers
foreach corner $repair_corners {
  read_spef -corner $corner $out/hold_eco.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func
set hold_before [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]

# endpoints
# the shift-mode table from hold_table.tcl, and the functional endpoints near a miss
set shift_hold [read_hold_table $out/reports/hold_eco_shift.txt 1]
set func_hold {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_eco_window -group_path_count 1000000 -endpoint_path_count 1] {
  dict set func_hold [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set names [lsort -unique [concat [dict keys $shift_hold] [dict keys $func_hold]]]

# the worst hold and setup slack at an endpoint, over the three corners. Setup also counts the paths
# through the pin, since a partition input can also lead to a partition output.
proc endpoint_slacks {pin} {
  # each search frees the paths of the one before, so every slack is read at once
  set paths [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  set hold [get_property $paths slack]
  set setup 1e9
  foreach option {-to -through} {
    foreach path [find_timing_paths -path_delay max $option $pin -group_path_count 1] {
      set setup [expr {min($setup, [get_property $path slack])}]
    }
  }
  return [list $hold $setup]
}

# a delay cell's removal: the endpoint goes back on the net that it came from
proc remove_delay_cell {inst pin_iterm} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  $pin_iterm disconnect
  $pin_iterm connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# the buffers that lead to an endpoint and to nothing else, nearest first: their threshold voltage
# changes only this endpoint's paths
proc endpoint_chain {iterm} {
  set chain {}
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || [llength [$net getBTerms]] || $driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB)[^_]*_ASAP7_75t_(R|L|SL)$} $master] || [string match hold_eco* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# the chain at one threshold voltage, where the footprint stays; 'asis' puts back the masters
proc set_chain {chain masters vt} {
  foreach inst $chain master $masters {
    set name $master
    if {$vt ne "asis"} {
      regsub {_(R|L|SL)$} $master _$vt name
    }
    set replacement [[ord::get_db] findMaster $name]
    if {$replacement ne "NULL" && [$replacement getWidth] == [[[ord::get_db] findMaster $master] getWidth]} {
      $inst swapMaster $replacement
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set choices {}
set swaps {}
set details {}
set unplaced {}
set met 0
set partial 0
set skipped 0
foreach name $names {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL" || [$pin is_top_level_port]} {
    # a port: the ECO places cells on instance pins only
    lappend unplaced "$name port, not an instance pin"
    continue
  }
  set slacks [endpoint_slacks $pin]
  if {![llength $slacks]} {
    lappend unplaced "$name no functional hold path"
    continue
  }
  lassign $slacks hold setup
  # the hold that the functional session must see, so that shift mode keeps the margin too
  set target $hold_eco_hold_margin
  if {[dict exists $shift_hold $name]} {
    set target [expr {$target + max(0.0, $hold - [dict get $shift_hold $name])}]
  }
  if {$hold >= $target} {
    continue
  }
  # options: the buffers before the endpoint as they are, in SLVT (less setup lost for the hold
  # that a delay cell adds) or in RVT (a little hold for much setup), each with no delay cell or
  # with each delay cell in order of delay. Setup may not fall below its margin, or below where it
  # was; of the rest, the option with the largest lesser margin is taken.
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
  set chain [endpoint_chain $iterm]
  set masters {}
  foreach inst $chain {
    lappend masters [[$inst getMaster] getName]
  }
  set floor [expr {min($hold_eco_setup_margin, $setup)}]
  set configs asis
  if {[llength $chain]} {
    lappend configs SL R
  }
  set options [list [list asis none $hold $setup]]
  foreach config [lrange $configs 1 end] {
    set_chain $chain $masters $config
    lassign [endpoint_slacks $pin] new_hold new_setup
    lappend options [list $config none $new_hold $new_setup]
  }
  insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $hold_eco_cells 0]] 0] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_eco -net_name hold_eco_net
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match hold_eco* [[$driver getInst] getName]]} {
    error "$name is not driven by the inserted delay cell"
  }
  set inst [$driver getInst]
  foreach config $configs {
    set_chain $chain $masters $config
    foreach cell $hold_eco_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      lassign [endpoint_slacks $pin] new_hold new_setup
      lappend options [list $config $cell $new_hold $new_setup]
      # a larger cell only costs more setup
      if {$new_setup < $floor || $new_hold >= $target} {
        break
      }
    }
  }
  set best [lindex $options 0]
  set best_score [expr {min($hold - $target, $setup - $hold_eco_setup_margin)}]
  foreach option $options {
    lassign $option config cell new_hold new_setup
    set score [expr {min($new_hold - $target, $new_setup - $hold_eco_setup_margin)}]
    if {$new_setup >= $floor && $score > $best_score} {
      set best $option
      set best_score $score
    }
  }
  lassign $best config cell new_hold new_setup
  set_chain $chain $masters $config
  if {$cell eq "none"} {
    remove_delay_cell $inst $iterm
  } else {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    lappend choices [list $name $cell [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  foreach chain_inst $chain master $masters {
    if {[[$chain_inst getMaster] getName] ne $master} {
      lappend swaps [list [$chain_inst getName] [[$chain_inst getMaster] getName]]
    }
  }
  if {$new_hold >= $target && $new_setup >= $hold_eco_setup_margin} {
    incr met
  } elseif {$best_score > min($hold - $target, $setup - $hold_eco_setup_margin)} {
    incr partial
  } else {
    incr skipped
  }
  lappend details [format "%s hold %.1f setup %.1f target %.1f -> %s %s hold %.1f setup %.1f" \
    $name $hold $setup $target $config $cell $new_hold $new_setup]
}

# threshold voltage swaps on the buffers before the endpoints, one line each: cell, master
set handle [open $out/hold_eco_swaps.txt w]
foreach swap $swaps {
  puts $handle [join $swap " "]
}
close $handle
set handle [open $reports/hold_eco_endpoints.txt w]
puts $handle [join $details \n]
close $handle

# choices, one line each: endpoint, cell, location
set handle [open $out/hold_eco_cells.txt w]
foreach choice $choices {
  puts $handle [join $choice " "]
}
close $handle

set hold_after [sta::worst_slack -min]
set setup_after [sta::worst_slack -max]
set handle [open $out/reports/hold_eco_summary.txt w]
puts $handle "endpoints_read [llength $names]"
puts $handle "delay_cells [llength $choices]"
puts $handle "buffer_swaps [llength $swaps]"
puts $handle "endpoints_met $met"
puts $handle "endpoints_partial $partial"
puts $handle "endpoints_unchanged $skipped"
puts $handle "endpoints_not_handled [llength $unplaced]"
foreach line $unplaced {
  puts $handle "  $line"
}
puts $handle "func_hold_ps [format %.1f $hold_before] to [format %.1f $hold_after]"
puts $handle "func_setup_ps [format %.1f $setup_before] to [format %.1f $setup_after]"
close $handle
puts "hold_choose: [llength $choices] delay cells, [llength $swaps] buffer swaps, $met endpoints meet both margins, $partial partly, $skipped unchanged"
puts "hold_choose: functional hold [format %.1f $hold_before] to [format %.1f $hold_after] ps, setup [format %.1f $setup_before] to [format %.1f $setup_after] ps"
