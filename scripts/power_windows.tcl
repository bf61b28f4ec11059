source flow/settings/asap7.tcl
suppress_msg 1212
set window $::env(CHECK_WINDOW)
set partitions {u_partition0 u_partition1 u_partition2 u_partition3 u_partition4 u_partition5 u_partition6 u_partition7}

# design at the typical corner
foreach lib [kit_libs tt] {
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
report_power > $::env(CHECK_OUT)/$window.power.txt
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "power_windows %s total_mw %.4f annotated_pct %.1f" $window [expr {$total * 1e3}] \
  [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]]
