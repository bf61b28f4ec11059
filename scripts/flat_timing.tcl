source flow/settings/asap7.tcl
suppress_msg 1212
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set stage $::env(CHECK_STAGE)
set out $::env(CHECK_OUT)
set partitions {u_partition0 u_partition1 u_partition2 u_partition3 u_partition4 u_partition5 u_partition6 u_partition7}
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set side [expr {$corner eq "SS" ? "max" : "min"}]
set name "flat_timing $mode $corner $check"

proc stop {message} {
  puts "$::name FAIL: $message"
  exit 1
}

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc stage_netlist {level} {
  if {$::stage eq "signoff"} {
    return build/signoff/$level/layout/final.v
  }
  if {[file exists build/$level/$::stage.v]} {
    return build/$level/$::stage.v
  }
  return build/checks/netlists/$level.$::stage.v
}

# inputs
set netlists [list [stage_netlist cleburne_arf] [stage_netlist arf_partition]]
set parasitics {}
if {$stage eq "signoff"} {
  set parasitics [list build/signoff/cleburne_arf/parasitics/$corner.spef build/signoff/arf_partition/parasitics/$corner.spef]
} elseif {[info exists ::env(CHECK_PARASITICS)]} {
  set parasitics $::env(CHECK_PARASITICS)
}
foreach file [concat $netlists $parasitics] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}

# design
file mkdir $out
foreach lib [kit_libs [string tolower $corner]] {
  read_liberty $lib
}
foreach file $netlists {
  read_verilog $file
}
if {[catch {link_design -no_black_boxes cleburne_arf} message]} {
  stop "link_design: $message"
}

# parasitics
# the partition's parasitics are read once for each of its eight instances
if {[llength $parasitics]} {
  read_spef [lindex $parasitics 0]
  foreach instance $partitions {
    read_spef -path $instance [lindex $parasitics 1]
  }
  report_parasitic_annotation -report_unannotated > $out/${mode}_$corner.annotation.txt
  set annotation [read_file $out/${mode}_$corner.annotation.txt]

  # an input port or an output pin that drives nothing, such as the tree's dummy clock loads, has no
  # net in the parasitics
  set missing {}
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> driver] || [llength [get_ports -quiet $driver]]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unloaded
      continue
    }
    lappend missing $driver
  }
  puts "$name: [lindex [split [string trim $annotation] \n] 0] $unloaded of them drive no load, [llength $missing] more are not top-level ports"
  if {[llength $missing]} {
    stop "no parasitics for [llength $missing] nets, first [lrange $missing 0 4], see $out/${mode}_$corner.annotation.txt"
  }
} else {
  puts "$name: no parasitics, since sta cannot estimate them from a placement; wires count only their pin loads"
}

# port budgets
# sign-off's top session counts the port delays from the mean clock arrival at the top's own
# registers, since the partitions are macros there, and its helper leaves macros out of that mean.
# Flat, the partitions' registers would join the mean and move the reference: by 7.9 ps at FF in
# run top_route_4. So the helper that the constraints source is narrowed to the same registers here,
# and both time the same budgets.
rename source ::flat_source
proc source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [llength [info commands ::clock_arrival::latencies]]} {
    if {[llength [info commands ::clock_arrival::latencies_flat]]} {
      rename ::clock_arrival::latencies_flat {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::latencies_flat
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::latencies_flat $skip] {
        dict for {pin corners} $pins {
          if {![string match u_partition*/* [sta::get_full_name $pin]]} {
            dict set found $clock $pin $corners
          }
        }
      }
      return $found
    }
    puts "$::name: the mean clock arrival of the port budgets is taken over the top's own registers"
  }
  return $result
}

# constraints
# the final netlists carry the clock tree, so clocks are propagated as in sign-off
set ::clock_tree_built [expr {$stage eq "signoff" || [string match {[5-9]_*} $stage]}]
set constraints [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : "constraints"}]
if {[catch {read_sdc $constraints/cleburne_arf.$mode.sdc} message]} {
  stop "read_sdc: $message"
}

# reports
report_checks -path_delay $side -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/${mode}_$corner.paths.txt
report_checks -path_delay $side -group_path_count 50 -format end > $out/${mode}_$corner.endpoints.txt
check_setup -verbose > $out/${mode}_$corner.setup.txt

# constraint checks
# a clock port of the other mode has no input delay and reaches no register here, as in the flow
set complaints {}
set header ""
set handle [open $out/${mode}_$corner.setup.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {^\S} $line]} {
    set header $line
  } elseif {[string trim $line] ne ""} {
    set port [string trim $line]
    if {![regexp {missing set_input_delay} $header] || $port ni {clk pclk scan_clk}} {
      lappend complaints "$header $port"
    }
  }
}
close $handle
if {[llength $complaints]} {
  stop "check_setup: [lindex $complaints 0] and [expr {[llength $complaints] - 1}] more"
}
set worst [sta::worst_slack_cmd $side]
set total [sta::total_negative_slack_cmd $side]
puts [format "%s wns_ps %.1f tns_ps %.1f failing %d of %d endpoints, stage %s" $name [expr {min(0.0, $worst) * 1e12}] \
  [expr {$total * 1e12}] [sta::endpoint_violation_count $side] [sta::endpoint_count] $stage]
puts [format "%s worst_slack_ps %.1f" $name [expr {$worst * 1e12}]]
if {$worst < 0} {
  stop [format "worst %s slack %.1f ps, see %s/%s_%s.paths.txt" $check [expr {$worst * 1e12}] $out $mode $corner]
}
puts "$name PASS"
