source flow/settings/asap7.tcl
source flow/settings/$::env(LEVEL).tcl
set out $::env(OUT)
file mkdir $out/reports
set_thread_count $threads

# a timing group on an output pin of one SIMPLE cell, harmless
suppress_message STA 1212

proc load_kit {} {
  foreach lef [kit_lefs] {
    read_lef $lef
  }
  foreach lib [kit_libs ss] {
    read_liberty $lib
  }
}

# any warning while reading constraints is an error, so a name that matches nothing stops the flow
proc read_constraints {sdc} {
  tee -quiet -variable log [list read_sdc $sdc]
  puts $log
  if {[regexp -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $log line]} {
    error "$sdc: $line"
  }
}

proc set_layers {} {
  source $::rc_tcl
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
}

# every supply pin on its net, and each net one connected grid
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins unconnected, first [lrange $loose 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::out/reports/grid_$net.txt
  }
}

proc write_checkpoint {name} {
  write_db $::out/$name.odb
}

# the pins over their transition limit, as report_check_types lists them
proc slew_violator_pins {} {
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      error "the slew report names $name, which is no pin"
    }
    lappend pins $pin
  }
  return $pins
}
