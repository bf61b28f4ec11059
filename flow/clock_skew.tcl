# registers on port paths, for the skew window that sign-off holds them to
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs $port
    }
  }
  set names {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin instance] ne "NULL"} {
      dict set names [[sta::sta_to_db_inst [$pin instance]] getName] 1
    }
  }
  return $names
}

# clock arrival of each register by corner, in ps, and the mean over them
proc register_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $corner [expr {$time * 1e12}]
    }
  }
  return [list $arrivals [dict map {corner time} $means {expr {$time * 1e12}}]]
}

proc report_port_skew {clock file} {
  lassign [register_arrivals $clock] arrivals means
  set ports [port_registers]
  set handle [open $file w]
  puts $handle [format "%-6s %8s %8s %8s %6s  %s" corner mean_ps early_ps late_ps ports "worst port register"]
  set worst 0.0
  dict for {corner mean} $means {
    set early 1e9
    set late 0.0
    set count 0
    set off 0.0
    set where ""
    dict for {register corners} $arrivals {
      set time [dict get $corners $corner]
      set early [expr {min($early, $time)}]
      set late [expr {max($late, $time)}]
      if {[dict exists $ports $register]} {
        incr count
        if {abs($time - $mean) >= $off} {
          set off [expr {abs($time - $mean)}]
          set where "$register [format %+.1f [expr {$time - $mean}]]"
        }
      }
    }
    set worst [expr {max($worst, $off)}]
    puts $handle [format "%-6s %8.1f %8.1f %8.1f %6d  %s" $corner $mean $early $late $count $where]
  }
  close $handle
  return $worst
}

# registers clocked through a net, found by walking the tree below it
proc registers_below {net registers} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $registers [$inst getName]]} {
        lappend found [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# delay chains
# the tree builder pads the free-running and singly gated branches with chains of delay buffers to
# meet the doubly gated array, and overshoots by up to a few buffers; each round removes the last
# buffer of the chain whose registers lie furthest after the mean at every corner, while that helps
proc trim_delay_chains {clock threshold} {
  set block [ord::get_db_block]
  while {1} {
    estimate_parasitics -placement
    lassign [register_arrivals $clock] arrivals means
    set best ""
    set best_early 0.0
    foreach inst [$block getInsts] {
      if {![string match delaybuf* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set chained 0
      foreach iterm [$output getITerms] {
        if {$iterm ne [$inst findITerm Y] && [string match delaybuf* [[$iterm getInst] getName]]} {
          set chained 1
        }
      }
      if {$chained} {
        continue
      }
      set group [registers_below $output $arrivals]
      if {![llength $group]} {
        continue
      }
      set early 1e9
      dict for {corner mean} $means {
        set sum 0.0
        foreach register $group {
          set sum [expr {$sum + [dict get $arrivals $register $corner]}]
        }
        set early [expr {min($early, $sum / [llength $group] - $mean)}]
      }
      if {$early > $best_early} {
        set best $inst
        set best_early $early
      }
    }
    if {$best eq "" || $best_early < $threshold} {
      break
    }
    puts "clock balance: [$best getName] removed, its registers [format %.1f $best_early] ps or more after the mean"
    remove_buffers [get_cells [$best getName]]
  }
}
