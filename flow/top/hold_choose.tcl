# hold ECO, a corner's option session: each endpoint near a hold miss with each of its options
# Each endpoint that hold_endpoints (flow/top/hold_common.tcl) names may take a delay cell right
# before it. This session, at one corner (HOLD_CORNER) as sign-off times it, tries every option of
# every endpoint on the pass's extraction and writes its hold and setup slack; hold_combine.tcl then
# takes each option's worst over the corners and chooses. An endpoint's options are tried with every
# other endpoint as the pass found it. Where an earlier pass put a delay cell before the endpoint,
# this pass tries the other delay cells in its place.
# Records (tab-separated):
#   E endpoint x y cell master configs   the endpoint, its location, an earlier pass's delay cell
#                                        before it ('-' and 'none' if none), the chain's configs
#   C endpoint config cell master ...    the buffers before the endpoint that the config swaps
#   O endpoint config cell extra hold setup new
#                                        an option: the chain's config, the delay cell, a second
#                                        delay cell nearer the endpoint, the slacks, and whether
#                                        it has a cell whose nets are not routed yet
#   U endpoint reason                    an endpoint that takes no cell
source flow/common.tcl
source flow/top/hold_common.tcl
set corner [open_corner_session]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $sdc_func

# the hold and setup slack at an endpoint. Setup also counts the paths through the pin, since a
# partition input can also lead to a partition output.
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
  return [list [format %.4f $hold] [format %.4f $setup]]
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

# the chain at one threshold voltage, where the footprint stays; 'asis' puts back the masters.
# Returns the swaps: cell, master, ...
proc set_chain {chain masters vt} {
  set swaps {}
  foreach inst $chain master $masters {
    set name $master
    if {$vt ne "asis"} {
      regsub {_(R|L|SL)$} $master _$vt name
    }
    set replacement [[ord::get_db] findMaster $name]
    if {$replacement ne "NULL" && [$replacement getWidth] == [[[ord::get_db] findMaster $master] getWidth]} {
      $inst swapMaster $replacement
    } else {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend swaps [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $swaps
}

set endpoints [hold_endpoints]
set fine [lindex $hold_eco_fine_search [expr {$hold_pass - 1}]]
set records {}
set tried 0
dict for {name slacks} $endpoints {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL" || [$pin is_top_level_port]} {
    # a port: the ECO places cells on instance pins only
    lappend records [list U $name "port, not an instance pin"]
    continue
  }
  set slacks [endpoint_slacks $pin]
  if {![llength $slacks]} {
    lappend records [list U $name "no functional hold path"]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [pin_location $iterm] x y
  set chain [endpoint_chain $iterm]
  # an earlier pass's delay cell right before the endpoint is the one whose master this pass
  # chooses; the buffers before it keep their part
  set inst ""
  set inst_name -
  set inst_master none
  if {[llength $chain] && [string match hold_eco* [[lindex $chain 0] getName]]} {
    set inst [lindex $chain 0]
    set inst_name [$inst getName]
    set inst_master [[$inst getMaster] getName]
    set chain [lrange $chain 1 end]
  }
  set masters {}
  foreach chain_inst $chain {
    lappend masters [[$chain_inst getMaster] getName]
  }
  set configs asis
  if {[llength $chain]} {
    lappend configs {*}[lindex $hold_eco_chain_configs [expr {$hold_pass - 1}]]
  }
  lappend records [list E $name [format %.3f $x] [format %.3f $y] $inst_name $inst_master {*}$configs]
  lappend records [concat [list O $name asis $inst_master none] $slacks 0]
  if {$inst eq ""} {
    foreach config [lrange $configs 1 end] {
      set_chain $chain $masters $config
      lappend records [concat [list O $name $config none none] [endpoint_slacks $pin] 0]
    }
    set_chain $chain $masters asis
    set inst [insert_delay_cell $pin [lindex $hold_eco_cells 0] $x $y]
  }
  # whether the delay cell before the endpoint is new in this pass, with nets not yet routed
  set new_cell [expr {$inst_master eq "none"}]
  foreach config $configs {
    lappend records [concat [list C $name $config] [set_chain $chain $masters $config]]
    foreach cell $hold_eco_cells {
      if {$config eq "asis" && $cell eq $inst_master} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $cell]
      lappend records [concat [list O $name $config $cell none] [endpoint_slacks $pin] $new_cell]
    }
  }
  # finer steps, which the choice takes only where no option above meets both margins: the delay
  # cell in LVT, or a second delay cell between it and the endpoint
  if {$fine} {
    foreach config $configs {
      set_chain $chain $masters $config
      foreach cell $hold_eco_fine_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        lappend records [concat [list O $name $config $cell none] [endpoint_slacks $pin] $new_cell]
      }
    }
    set extra_inst [insert_delay_cell $pin [lindex $hold_eco_extra_cells 0] $x $y]
    foreach config $configs {
      set_chain $chain $masters $config
      foreach cell $hold_eco_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        foreach extra $hold_eco_extra_cells {
          $extra_inst swapMaster [[ord::get_db] findMaster $extra]
          lappend records [concat [list O $name $config $cell $extra] [endpoint_slacks $pin] 1]
        }
      }
    }
    remove_delay_cell $extra_inst $iterm
  }
  # the endpoint as the pass found it, for the next one's trials
  set_chain $chain $masters asis
  if {$inst_master eq "none"} {
    remove_delay_cell $inst $iterm
  } else {
    $inst swapMaster [[ord::get_db] findMaster $inst_master]
  }
  incr tried
}
write_records [hold_file $out options_$corner] $records
puts "hold_choose: $corner: $tried endpoints tried, [dict size $endpoints] named"
