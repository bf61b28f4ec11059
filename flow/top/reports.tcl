# clock arrival at a pin, midway between early and late, in ps
proc pin_arrival {pin corner} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner] && $path_corner eq $corner} {
        lappend times [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no propagated clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# insertion delay that a partition view gives from its clock pin to its registers
proc view_insertion {corner} {
  set handle [open $::partition_views/${::partition}_$corner.lib]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"} $text -> value]} {
    error "no clock tree path in the $corner view"
  }
  return $value
}

# registers that a port reaches, or that reach a port, through logic alone. Ports under case
# analysis and the scan inputs of flops carry no functional path.
proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  set visited {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [$bterm getName] in $::case_ports || [$bterm getName] in $::clock_ports} {
      continue
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend backward [$bterm getNet]
    } else {
      lappend forward [$bterm getNet]
    }
  }
  while {[llength $forward]} {
    set net [lindex $forward end]
    set forward [lreplace $forward end end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE} || [dict exists $visited f,[$inst getName]]} {
        continue
      }
      dict set visited f,[$inst getName] 1
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }
  while {[llength $backward]} {
    set net [lindex $backward end]
    set backward [lreplace $backward end end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $visited b,[$inst getName]]} {
        continue
      }
      dict set visited b,[$inst getName] 1
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return $registers
}

# clock pins of the top's own registers, without clock gates and partitions
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [sta::sta_to_db_master [[$pin instance] liberty_cell]]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# mean arrival and spread at the top's registers, the port registers' worst offset from that
# mean, and each partition's clock pin with the view's insertion delay added
proc report_clock_arrivals {file} {
  sta::worst_slack_cmd max
  set at_ports [port_registers]
  set lines {}
  foreach clock {clk pclk} {
    set pins [register_clock_pins $clock]
    foreach corner $::repair_corners {
      set arrivals {}
      set port_arrivals {}
      foreach pin $pins {
        set time [pin_arrival $pin $corner]
        lappend arrivals $time
        if {[dict exists $at_ports [[sta::sta_to_db_inst [$pin instance]] getName]]} {
          lappend port_arrivals [list $time [get_full_name $pin]]
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      lappend lines [format "%s %s registers %d mean_ps %.1f min_ps %.1f max_ps %.1f skew_ps %.1f" \
        $clock $corner [llength $arrivals] $mean $low $high [expr {$high - $low}]]
      set worst {0.0 none}
      foreach entry $port_arrivals {
        set offset [expr {abs([lindex $entry 0] - $mean)}]
        if {$offset > [lindex $worst 0]} {
          set worst [list $offset [lindex $entry 1]]
        }
      }
      lappend lines [format "%s %s port_registers %d port_offset_ps %.1f at %s" \
        $clock $corner [llength $port_arrivals] {*}$worst]
      if {$clock eq "clk"} {
        set insertion [view_insertion $corner]
        foreach pin [get_pins u_partition*/clk] {
          set time [pin_arrival $pin $corner]
          lappend lines [format "clk %s %s pin_ps %.1f insertion_ps %.1f offset_ps %.1f" $corner \
            [get_full_name $pin] $time $insertion [expr {$time + $insertion - $mean}]]
        }
      }
    }
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# setup at the slow corner and hold at the fast one
proc report_stage {stage} {
  set reports $::out/reports
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $reports/${stage}_setup.txt
  report_checks -path_delay max -corner ss -group_path_count 20 -format end > $reports/${stage}_endpoints.txt
  report_checks -path_delay min -corner ff -group_path_count 20 -format end > $reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  set lines [list \
    [format "setup_wns_ps %.1f" [sta::worst_slack -max -corner ss]] \
    [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -corner ss]] \
    [format "hold_wns_ps %.1f" [sta::worst_slack -min -corner ff]] \
    [format "hold_tns_ps %.1f" [sta::total_negative_slack -min -corner ff]] \
    [format "utilization %.3f" [rsz::utilization]]]
  set cells 0
  foreach vt $::vt_tags {
    set count [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$vt"]]
    lappend lines "cells_[dict get $::vt_names $vt] $count"
    incr cells $count
  }
  lappend lines "cells $cells"
  set handle [open $reports/${stage}_summary.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}
