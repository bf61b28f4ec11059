# hold ECO, second session of a pass: the delay cells, chosen in the functional mode
# Each endpoint near a hold miss in either mode gets a delay cell right before it. The cells are
# tried here one by one on the extracted parasitics at SS, TT and FF, and the choices are written
# out for the session on the routed database (hold_insert.tcl). Where an earlier pass put a delay
# cell before the endpoint, this pass tries the other delay cells in its place. An option with a new
# cell counts its setup lower by the allowance for its nets, which are not routed yet.
source flow/common.tcl
set repair_corners $hold_eco_corners
source flow/top/corners.tcl
source flow/top/hold_common.tcl
read_db [hold_input_db]
set block [ord::get_db_block]
set reports $out/reports
set_layers
foreach corner $repair_corners {
  read_spef -corner $corner [hold_file $out spef spef]
}
set ::clock_tree_built 1
read_constraints $sdc_func
set hold_before [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]

# slew repeaters
# each instance input over its transition limit at a corner gets a repeater midway from its driver,
# which hold_insert.tcl puts in before the pin's delay cell; the delay cells below are chosen
# without it
set repeaters {}
set slew_unrepaired {}
tee -quiet -variable slew_report {report_check_types -max_slew -violators}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name] || [dict exists $repeaters $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "the slew report names $name, which is no pin"
  }
  if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} {
    lappend slew_unrepaired "$name not an instance input"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    lappend slew_unrepaired "$name driven from a port"
    continue
  }
  lassign [pin_location $iterm] x y
  lassign [pin_location $driver] driver_x driver_y
  dict set repeaters $name [list $hold_eco_slew_repeater [format %.3f [expr {($x + $driver_x) / 2.0}]] \
    [format %.3f [expr {($y + $driver_y) / 2.0}]]]
}
set handle [open [hold_file $out repeaters] w]
dict for {name repeater} $repeaters {
  puts $handle [join [concat [list $name] $repeater] " "]
}
close $handle

# endpoints
# the shift-mode table from hold_table.tcl, and the functional endpoints near a miss
set shift_hold [read_hold_table [hold_file $out/reports shift] 1]
# the shift-only scan inputs, whose cells the shift session chose
set shift_cells {}
foreach line [read_lines [hold_file $out shift_cells]] {
  set fields [split $line " "]
  dict set shift_cells [join [lrange $fields 0 end-3] " "] [lrange $fields end-2 end]
}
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

# the buffers that lead to an endpoint and to nothing else, nearest first: their threshold voltage
# changes only this endpoint's paths. An earlier pass's delay cell counts among them.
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
    if {![regexp {^(BUF|HB)[^_]*_ASAP7_75t_(R|L|SL)$} $master]} {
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

# the setup that an option is expected to keep once routed: the nets of a new delay cell have no
# parasitics in this session, and routing them cost the endpoints about the allowance at SS
# (hold_eco_route_allowance)
proc routed_slacks {slacks new} {
  lassign $slacks hold setup
  if {$new} {
    set setup [expr {$setup - $::hold_eco_route_allowance}]
  }
  return [list $hold $setup]
}

# the option with the largest lesser margin, of those that keep setup at the floor
proc best_option {options target floor} {
  set best [lindex $options 0]
  lassign $best config cell extra hold setup
  set best_score [expr {min($hold - $target, $setup - $::hold_eco_setup_margin)}]
  foreach option $options {
    lassign $option config cell extra hold setup
    set score [expr {min($hold - $target, $setup - $::hold_eco_setup_margin)}]
    if {$setup >= $floor && $score > $best_score} {
      set best $option
      set best_score $score
    }
  }
  return $best
}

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
  if {[dict exists $shift_cells $name]} {
    lappend choices [concat [list $name] [dict get $shift_cells $name]]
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
  # options: the buffers before the endpoint as they are, or all in one threshold voltage of the
  # pass's list (SLVT loses less setup for the hold that a delay cell adds, LVT and RVT give a little
  # hold for more setup), each with no delay cell or with each delay cell in order of delay. Setup
  # may not fall below the pass's floor, or below where it was; of the rest, the option with the
  # largest lesser margin is taken.
  set iterm [sta::sta_to_db_pin $pin]
  lassign [pin_location $iterm] x y
  set chain [endpoint_chain $iterm]
  # an earlier pass's delay cell right before the endpoint is the one whose master this pass
  # chooses; the buffers before it keep their part
  set inst ""
  set inst_master none
  if {[llength $chain] && [string match hold_eco* [[lindex $chain 0] getName]]} {
    set inst [lindex $chain 0]
    set inst_master [[$inst getMaster] getName]
    set chain [lrange $chain 1 end]
  }
  set masters {}
  foreach chain_inst $chain {
    lappend masters [[$chain_inst getMaster] getName]
  }
  set floor [expr {min([lindex $hold_eco_setup_floors [expr {$hold_pass - 1}]], $setup)}]
  set configs asis
  if {[llength $chain]} {
    lappend configs {*}[lindex $hold_eco_chain_configs [expr {$hold_pass - 1}]]
  }
  set options [list [list asis $inst_master none $hold $setup]]
  if {$inst eq ""} {
    foreach config [lrange $configs 1 end] {
      set_chain $chain $masters $config
      lappend options [concat [list $config none none] [endpoint_slacks $pin]]
    }
    set_chain $chain $masters asis
    set inst [insert_delay_cell $pin [lindex $hold_eco_cells 0] $x $y]
  }
  # whether the delay cell before the endpoint is new in this pass, with nets not yet routed
  set new_cell [expr {$inst_master eq "none"}]
  foreach config $configs {
    set_chain $chain $masters $config
    foreach cell $hold_eco_cells {
      if {$config eq "asis" && $cell eq $inst_master} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $cell]
      lassign [routed_slacks [endpoint_slacks $pin] $new_cell] new_hold new_setup
      lappend options [list $config $cell none $new_hold $new_setup]
      # a larger cell only costs more setup
      if {$new_setup < $floor || $new_hold >= $target} {
        break
      }
    }
  }
  lassign [best_option $options $target $floor] config cell extra new_hold new_setup

  # finer steps where no option meets both margins: the delay cell in LVT, or a second delay cell
  # between it and the endpoint
  set extra_inst ""
  if {[lindex $hold_eco_fine_search [expr {$hold_pass - 1}]] \
      && ($new_hold < $target || $new_setup < $hold_eco_setup_margin)} {
    foreach config $configs {
      set_chain $chain $masters $config
      foreach cell $hold_eco_fine_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        lassign [routed_slacks [endpoint_slacks $pin] $new_cell] new_hold new_setup
        lappend options [list $config $cell none $new_hold $new_setup]
        if {$new_setup < $floor || $new_hold >= $target} {
          break
        }
      }
    }
    set extra_inst [insert_delay_cell $pin [lindex $hold_eco_extra_cells 0] $x $y]
    foreach config $configs {
      set_chain $chain $masters $config
      foreach cell $hold_eco_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set first 1
        foreach extra $hold_eco_extra_cells {
          $extra_inst swapMaster [[ord::get_db] findMaster $extra]
          lassign [routed_slacks [endpoint_slacks $pin] 1] new_hold new_setup
          lappend options [list $config $cell $extra $new_hold $new_setup]
          set done [expr {$new_setup < $floor || $new_hold >= $target}]
          if {$first} {
            set first_done $done
            set first 0
          }
          if {$done} {
            break
          }
        }
        # a larger first cell with the smallest second one already goes past
        if {$first_done} {
          break
        }
      }
    }
    lassign [best_option $options $target $floor] config cell extra new_hold new_setup
  }

  # the option taken
  set_chain $chain $masters $config
  if {$extra_inst ne ""} {
    if {$extra eq "none"} {
      remove_delay_cell $extra_inst $iterm
    } else {
      $extra_inst swapMaster [[ord::get_db] findMaster $extra]
    }
  }
  if {$cell eq "none"} {
    remove_delay_cell $inst $iterm
  } elseif {$inst_master eq "none"} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    lappend choices [list $name $cell $x $y]
  } else {
    # the earlier pass's cell takes its new master, which hold_insert.tcl places again if it is wider
    $inst swapMaster [[ord::get_db] findMaster $cell]
    if {$cell ne $inst_master} {
      lappend swaps [list [$inst getName] $cell]
    }
  }
  # a second cell goes in after the first, nearer the endpoint
  if {$extra ne "none"} {
    lappend choices [list $name $extra $x $y]
  }
  foreach chain_inst $chain master $masters {
    if {[[$chain_inst getMaster] getName] ne $master} {
      lappend swaps [list [$chain_inst getName] [[$chain_inst getMaster] getName]]
    }
  }
  set before [expr {min($hold - $target, $setup - $hold_eco_setup_margin)}]
  if {$new_hold >= $target && $new_setup >= $hold_eco_setup_margin} {
    incr met
  } elseif {min($new_hold - $target, $new_setup - $hold_eco_setup_margin) > $before} {
    incr partial
  } else {
    incr skipped
  }
  lappend details [format "%s hold %.1f setup %.1f target %.1f -> %s %s %s hold %.1f setup %.1f" \
    $name $hold $setup $target $config $cell $extra $new_hold $new_setup]
}

# threshold voltage swaps on the buffers before the endpoints, one line each: cell, master
set handle [open [hold_file $out swaps] w]
foreach swap $swaps {
  puts $handle [join $swap " "]
}
close $handle
set handle [open [hold_file $reports endpoints] w]
puts $handle [join $details \n]
close $handle

# choices, one line each: endpoint, cell, location
set handle [open [hold_file $out cells] w]
foreach choice $choices {
  puts $handle [join $choice " "]
}
close $handle

set hold_after [sta::worst_slack -min]
set setup_after [sta::worst_slack -max]
set handle [open [hold_file $reports summary] w]
puts $handle "endpoints_read [llength $names]"
puts $handle "pass $hold_pass"
puts $handle "delay_cells [llength $choices]"
puts $handle "shift_only_cells [dict size $shift_cells]"
puts $handle "buffer_swaps [llength $swaps]"
puts $handle "endpoints_met $met"
puts $handle "endpoints_partial $partial"
puts $handle "endpoints_unchanged $skipped"
puts $handle "slew_repeaters [dict size $repeaters]"
foreach line $slew_unrepaired {
  puts $handle "  slew not repaired: $line"
}
puts $handle "endpoints_not_handled [llength $unplaced]"
foreach line $unplaced {
  puts $handle "  $line"
}
puts $handle "func_hold_ps [format %.1f $hold_before] to [format %.1f $hold_after]"
puts $handle "func_setup_ps [format %.1f $setup_before] to [format %.1f $setup_after]"
close $handle
puts "hold_choose: [llength $choices] delay cells, [llength $swaps] buffer swaps, $met endpoints meet both margins, $partial partly, $skipped unchanged"
puts "hold_choose: functional hold [format %.1f $hold_before] to [format %.1f $hold_after] ps, setup [format %.1f $setup_before] to [format %.1f $setup_after] ps"
