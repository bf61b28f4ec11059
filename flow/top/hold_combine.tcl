# hold ECO, the choice of a pass: each endpoint's options, worst over the corners
# The corners' sessions (hold_table.tcl, hold_list.tcl, hold_choose.tcl) each timed one corner;
# here each option of an endpoint counts the worst hold and setup slack over them, and the choices
# are written out for the session on the routed database (hold_insert.tcl). An option with a new
# cell counts its setup lower by the allowance for its nets, which are not routed yet. No database
# is read.
source flow/common.tcl
source flow/top/hold_common.tcl
set reports $out/reports

# the corners' records: {endpoint {option {hold setup}}}, with each option key 'config cell extra'
set entries {}
set config_swaps {}
set options {}
set unplaced {}
foreach corner $hold_eco_corners {
  set file [hold_file $out options_$corner]
  foreach record [read_records $file] {
    set name [lindex $record 1]
    switch -- [lindex $record 0] {
      E {
        set entry [lrange $record 2 end]
        if {[dict exists $entries $name] && [dict get $entries $name] ne $entry} {
          error "$file: $name reads '$entry' here and '[dict get $entries $name]' at another corner"
        }
        dict set entries $name $entry
      }
      C {
        dict set config_swaps $name [lindex $record 2] [lrange $record 3 end]
      }
      O {
        lassign [lrange $record 2 end] config cell extra hold setup new
        if {[llength $record] != 8 || ![string is double -strict $hold] || ![string is double -strict $setup]} {
          error "$file: cannot read '[join $record \t]'"
        }
        # a key can come twice from one corner, where an earlier pass's delay cell is one that
        # the finer steps try: the same state, timed twice
        set key [list $config $cell $extra]
        if {[dict exists $options $name $key]} {
          lassign [dict get $options $name $key] old_hold old_setup old_new corners
          if {$corner ni $corners} {
            lappend corners $corner
          }
          dict set options $name $key [list [expr {min($hold, $old_hold)}] [expr {min($setup, $old_setup)}] $new $corners]
        } else {
          dict set options $name $key [list $hold $setup $new [list $corner]]
        }
      }
      U {
        dict set unplaced $name [lindex $record 2]
      }
      default {
        error "$file: cannot read '[join $record \t]'"
      }
    }
  }
}

# the shift-only scan inputs: the first delay cell that brings the pin to the hold margin at every
# corner that lists it; a corner that does not had it more than hold_eco_window from a miss
set shift_cells {}
set shift_short {}
set shift_tried {}
foreach corner $hold_eco_corners {
  foreach record [read_records [hold_file $out shift_options_$corner]] {
    lassign $record kind name
    if {$kind eq "P"} {
      dict set shift_tried $name location [lrange $record 2 3]
    } elseif {$kind eq "O"} {
      lassign [lrange $record 2 end] cell slack
      if {![string is double -strict $slack]} {
        error "cannot read '[join $record \t]'"
      }
      set key [list cell $cell]
      dict set shift_tried $name $key [expr {[dict exists $shift_tried $name $key] ? min($slack, [dict get $shift_tried $name $key]) : $slack}]
    } else {
      error "cannot read '[join $record \t]'"
    }
  }
}
set endpoints [hold_endpoints]
dict for {name tried} $shift_tried {
  if {![dict exists $endpoints $name]} {
    continue
  }
  lassign [dict get $endpoints $name] hold shift setup
  if {$shift eq "" || $shift >= $hold_eco_hold_margin} {
    continue
  }
  set chosen ""
  foreach cell $hold_eco_cells {
    set slack [dict get $tried [list cell $cell]]
    if {$slack >= $hold_eco_hold_margin} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    set chosen [lindex $hold_eco_cells end]
    lappend shift_short "$name [format %.2f $shift] to [format %.2f $slack] with $chosen"
  }
  dict set shift_cells $name [concat [list $chosen] [dict get $tried location]]
}

# the setup that an option is expected to keep once routed: the nets of a new delay cell have no
# parasitics in the sessions, and routing them cost the endpoints about the allowance at SS
# (hold_eco_route_allowance)
proc option_slacks {name key} {
  if {![dict exists $::options $name $key]} {
    error "$name: no corner tried the option '$key'"
  }
  lassign [dict get $::options $name $key] hold setup new corners
  if {[llength $corners] != [llength $::hold_eco_corners]} {
    error "$name: the option '$key' was tried at the corners $corners, of $::hold_eco_corners"
  }
  if {$new} {
    set setup [expr {$setup - $::hold_eco_route_allowance}]
  }
  return [list $hold $setup]
}

# the option with the largest lesser margin, of those that keep setup at the floor. Where some
# options keep both margins, the one of them with the largest lesser margin once setup also keeps
# the view's allowance (hold_eco_view_allowance) is taken; where none does, setup counts its
# margin alone, so that a narrow window is shared between the margins that sign-off sees.
proc option_score {option target allowance} {
  lassign $option config cell extra hold setup
  return [expr {min($hold - $target, $setup - $::hold_eco_setup_margin - $allowance)}]
}
proc best_option {options target floor} {
  set allowance 0
  foreach option $options {
    if {[lindex $option 4] >= $floor && [option_score $option $target 0] >= 0} {
      set allowance $::hold_eco_view_allowance
      break
    }
  }
  set best [lindex $options 0]
  set best_score [option_score $best $target $allowance]
  if {$allowance > 0 && [option_score $best $target 0] < 0} {
    set best_score -1e9
  }
  foreach option $options {
    set score [option_score $option $target $allowance]
    if {[lindex $option 4] >= $floor && $score > $best_score \
        && ($allowance == 0 || [option_score $option $target 0] >= 0)} {
      set best $option
      set best_score $score
    }
  }
  return $best
}

# an option as the choice lists it: config cell extra hold setup
proc option {name config cell extra} {
  return [concat [list $config $cell $extra] [option_slacks $name [list $config $cell $extra]]]
}

set choices {}
set swaps {}
set details {}
set not_handled {}
set met 0
set partial 0
set skipped 0
set fine [lindex $hold_eco_fine_search [expr {$hold_pass - 1}]]
dict for {name slacks} $endpoints {
  if {[dict exists $shift_cells $name]} {
    lappend choices [concat [list $name] [dict get $shift_cells $name]]
    continue
  }
  if {[dict exists $unplaced $name]} {
    lappend not_handled "$name [dict get $unplaced $name]"
    continue
  }
  if {![dict exists $entries $name]} {
    error "$name: no corner's session tried it"
  }
  lassign [dict get $entries $name] x y inst_name inst_master
  set configs [lrange [dict get $entries $name] 4 end]
  lassign [option_slacks $name [list asis $inst_master none]] hold setup
  # the hold that the functional sessions must see, so that shift mode keeps the margin too
  set target $hold_eco_hold_margin
  lassign $slacks listed_hold shift
  if {$shift ne ""} {
    set target [expr {$target + max(0.0, $hold - $shift)}]
  }
  if {$hold >= $target && $setup >= $hold_eco_setup_margin + $hold_eco_view_allowance} {
    continue
  }
  # options: the buffers before the endpoint as they are, or all in one threshold voltage of the
  # pass's list (SLVT loses less setup for the hold that a delay cell adds, LVT and RVT give a little
  # hold for more setup), each with no delay cell or with each delay cell in order of delay. Setup
  # may not fall below the pass's floor, or below where it was; of the rest, the option with the
  # largest lesser margin is taken. A larger cell than one that meets hold, or than one that falls
  # below the floor, is not taken.
  set floor [expr {min([lindex $hold_eco_setup_floors [expr {$hold_pass - 1}]], $setup)}]
  set trials [list [option $name asis $inst_master none]]
  if {$inst_master eq "none"} {
    foreach config [lrange $configs 1 end] {
      lappend trials [option $name $config none none]
    }
  }
  foreach config $configs {
    foreach cell $hold_eco_cells {
      if {$config eq "asis" && $cell eq $inst_master} {
        continue
      }
      set trial [option $name $config $cell none]
      lappend trials $trial
      lassign $trial - - - new_hold new_setup
      if {$new_setup < $floor || $new_hold >= $target} {
        break
      }
    }
  }
  lassign [best_option $trials $target $floor] config cell extra new_hold new_setup

  # finer steps where no option meets both margins: the delay cell in LVT, or a second delay cell
  # between it and the endpoint
  if {$fine && ($new_hold < $target || $new_setup < $hold_eco_setup_margin + $hold_eco_view_allowance)} {
    foreach config $configs {
      foreach cell $hold_eco_fine_cells {
        set trial [option $name $config $cell none]
        lappend trials $trial
        lassign $trial - - - new_hold new_setup
        if {$new_setup < $floor || $new_hold >= $target} {
          break
        }
      }
    }
    foreach config $configs {
      foreach cell $hold_eco_cells {
        set first 1
        foreach extra $hold_eco_extra_cells {
          set trial [option $name $config $cell $extra]
          lappend trials $trial
          lassign $trial - - - new_hold new_setup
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
    lassign [best_option $trials $target $floor] config cell extra new_hold new_setup
  }

  # the option taken
  if {$cell ne "none"} {
    if {$inst_master eq "none"} {
      lappend choices [list $name $cell $x $y]
    } elseif {$cell ne $inst_master} {
      # the earlier pass's cell takes its new master, which hold_insert.tcl places again if it is wider
      lappend swaps [list $inst_name $cell]
    }
  }
  # a second cell goes in after the first, nearer the endpoint
  if {$extra ne "none"} {
    lappend choices [list $name $extra $x $y]
  }
  if {![dict exists $config_swaps $name $config] && $config ne "asis"} {
    error "$name: no corner's session listed the swaps of '$config'"
  }
  if {$config ne "asis"} {
    foreach {inst master} [dict get $config_swaps $name $config] {
      lappend swaps [list $inst $master]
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

# slew repeaters, from every corner's list
set repeaters {}
set slew_unrepaired {}
foreach corner $hold_eco_corners {
  foreach record [read_records [hold_file $out slew_$corner]] {
    set name [lindex $record 1]
    if {[lindex $record 0] eq "R" && ![dict exists $repeaters $name]} {
      dict set repeaters $name [lrange $record 2 end]
    } elseif {[lindex $record 0] eq "N"} {
      dict set slew_unrepaired $name [lindex $record 2]
    } elseif {[lindex $record 0] ne "R"} {
      error "cannot read '[join $record \t]'"
    }
  }
}

# the lists for hold_insert.tcl, one line each: threshold voltage swaps (cell, master), delay cells
# (endpoint, cell, location), slew repeaters (pin, cell, location)
foreach {file lines} [list [hold_file $out swaps] $swaps [hold_file $out cells] $choices] {
  set handle [open $file w]
  foreach line $lines {
    puts $handle [join $line " "]
  }
  close $handle
}
set handle [open [hold_file $out repeaters] w]
dict for {name repeater} $repeaters {
  puts $handle [join [concat [list $name] $repeater] " "]
}
close $handle
set handle [open [hold_file $reports endpoints] w]
puts $handle [join $details \n]
close $handle

set handle [open [hold_file $reports summary] w]
puts $handle "endpoints_read [dict size $endpoints]"
puts $handle "pass $hold_pass"
puts $handle "corners $hold_eco_corners, one a session"
puts $handle "delay_cells [llength $choices]"
puts $handle "shift_only_cells [dict size $shift_cells]"
foreach line $shift_short {
  puts $handle "  shift-only cell short of the margin: $line"
}
puts $handle "buffer_swaps [llength $swaps]"
puts $handle "endpoints_met $met"
puts $handle "endpoints_partial $partial"
puts $handle "endpoints_unchanged $skipped"
puts $handle "slew_repeaters [dict size $repeaters]"
dict for {name reason} $slew_unrepaired {
  puts $handle "  slew not repaired: $name $reason"
}
puts $handle "endpoints_not_handled [llength $not_handled]"
foreach line $not_handled {
  puts $handle "  $line"
}
foreach corner $hold_eco_corners {
  foreach record [read_records [hold_file $reports worst_$corner]] {
    puts $handle "[lindex $record 0]_before_$corner [lindex $record 1]"
  }
}
close $handle
puts "hold_combine: [llength $choices] delay cells, [llength $swaps] buffer swaps, $met endpoints meet both margins, $partial partly, $skipped unchanged"
