source flow/settings/asap7.tcl
suppress_msg 1212
set window $::env(CHECK_WINDOW)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "tt"}]
set partitions {u_partition0 u_partition1 u_partition2 u_partition3 u_partition4 u_partition5 u_partition6 u_partition7}

# design at the corner, the typical one unless named
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
foreach file $::env(CHECK_NETLISTS) {
  read_verilog $file
}
link_design -no_black_boxes cleburne_arf
if {[llength $::env(CHECK_PARASITICS)]} {
  lassign $::env(CHECK_PARASITICS) top partition
  read_spef $top
  foreach instance $partitions {
    read_spef -path $instance $partition
  }
}
read_sdc constraints/cleburne_arf.func.sdc

# activity of the window
read_vcd -scope power_top/bench/dut $::env(CHECK_VCD)
report_activity_annotation > $::env(CHECK_OUT)/$window.annotation.txt
set handle [open $::env(CHECK_OUT)/$window.annotation.txt]
set annotation [read $handle]
close $handle
puts $annotation
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  puts "power_windows $window FAIL: report_activity_annotation gave no counts"
  exit 1
}

# power
set tag [expr {$corner eq "tt" ? $window : "${window}_$corner"}]
report_power > $::env(CHECK_OUT)/$tag.power.txt
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "power_windows %s %s total_mw %.4f annotated_pct %.1f" $window $corner [expr {$total * 1e3}] \
  [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]]

# by level and group: the clock tree (clock gates and the tree's buffers and loads), the partitions'
# array flops, and the rest
set groups {}
foreach level {top partition} {
  foreach group {clock array rest} {
    dict set groups $level $group 0.0
  }
}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {![$cell is_leaf]} {
    continue
  }
  set level [expr {[string match u_partition* $name] ? "partition" : "top"}]
  set leaf [lindex [split $name /] end]
  if {[string match ICG* [get_property $cell ref_name]] \
      || [regexp {^(clkbuf_|clkload|delaybuf_|clock_trim_|clock_pin_driver_|clock_port_buffer|port_clock_|scan_clock_)} $leaf]} {
    set group clock
  } elseif {[regexp {^u_partition[0-7]/half_rows\[[0-9]+\]\.data_q} $name]} {
    set group array
  } else {
    set group rest
  }
  set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  dict set groups $level $group [expr {[dict get $groups $level $group] + $power}]
}
set sum 0.0
foreach level {top partition} {
  foreach group {clock array rest} {
    set value [dict get $groups $level $group]
    set sum [expr {$sum + $value}]
    puts [format "power_windows %s %s group %s %s mw %.4f" $window $corner $level $group [expr {$value * 1e3}]]
  }
}
puts [format "power_windows %s %s groups_mw %.4f" $window $corner [expr {$sum * 1e3}]]
