source flow/common.tcl
source flow/top/corners.tcl
source flow/top/reports.tcl
read_db $out/4_place.odb
read_constraints $sdc_func
set_layers
set_routing_layers -clock $clock_layers
set_dont_use $dont_use

# scan enable and test mode
# repair skips a net under case analysis, so placement leaves scan_en driving every flop directly,
# and test_mode the two clock muxes' selects. Their nets are repaired here with the case analysis
# lifted.
unset_case_analysis [get_ports $case_ports]
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
read_constraints $sdc_func

# clock gates
# the wrapper's ICGx1 takes about 70 ps at SS to drive its subtree, which the tree builder then
# takes off the gate's own clock arrival and so off every enable path, so each gate is sized up
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement

# clock tree
# the partitions are macros to the tree builder, which puts them on one tree with the clock gates
set_wire_rc -clock -layer $clock_layer
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -macro_clustering_size $macro_cluster_size -macro_clustering_max_diameter $macro_cluster_diameter \
  -sink_clustering_enable -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement

# constraints with the tree
# the port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_arrivals $out/reports/cts_clock_built.txt

# partition clock pins
# the tree builder delays each partition pin as far as the latest register branch. Each pin is
# brought to the registers' mean arrival less the view's insertion delay, by taking out the delay
# buffers that drive it alone or by adding more.
set register_pins [register_clock_pins clk]
set means {}
set insertions {}
foreach corner $repair_corners {
  dict set means $corner [mean_arrival $register_pins $corner]
  dict set insertions $corner [view_insertion $corner]
}

proc partition_offset {pin} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach corner $::repair_corners {
    set arrival [expr {[pin_arrival $pin $corner] + [dict get $::insertions $corner]}]
    set total [expr {$total + $arrival - [dict get $::means $corner]}]
  }
  return [expr {$total / [llength $::repair_corners]}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trim_lines {}
set inserted 0
foreach name [concat $north_row $south_row] {
  set pin [get_pins $name/clk]
  set iterm [[$block findInst $name] findITerm clk]
  set start [partition_offset $pin]
  set offset $start
  set removed 0
  set added 0
  while {$offset > $clock_trim_tolerance} {
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[llength [$net getITerms]] != 2 || ![string match delaybuf* [$driver getName]]} {
      break
    }
    # remove_buffers with an empty list strips every buffer, the clock tree too
    set cells [get_cells -quiet [$driver getName]]
    if {[llength $cells] != 1} {
      error "delay buffer [$driver getName] not found"
    }
    remove_buffers $cells
    incr removed
    estimate_parasitics -placement
    set offset [partition_offset $pin]
  }
  set box [$iterm getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  while {$offset < -$clock_trim_tolerance} {
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin -location $location \
      -buffer_name clock_trim_$inserted -net_name clock_trim_${inserted}_net]
    incr inserted
    estimate_parasitics -placement
    set previous $offset
    set offset [partition_offset $pin]
    if {abs($offset) > abs($previous)} {
      remove_buffers [list $buffer]
      estimate_parasitics -placement
      set offset [partition_offset $pin]
      break
    }
    incr added
  }
  lappend trim_lines [format "%s offset_ps %.1f to %.1f, %d delay buffers removed, %d added" \
    $name $start $offset $removed $added]
}
set handle [open $out/reports/cts_partition_pins.txt w]
puts $handle [join $trim_lines \n]
close $handle
puts [join $trim_lines \n]
detailed_placement
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin $setup_margin

# hold
# only the kit's delay cells are offered, which the platform's pattern for weak cells otherwise bars.
# A port bit then takes one cell where buffers took two or three.
set_dont_use [get_lib_cells */BUF*]
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
unset_dont_use [get_lib_cells */BUF*]
set_dont_use $dont_use

# a delay cell on a port net can take the setup slack of a clock gate's enable on the same net.
# One more pass of setup repair gives it back, and plain buffers close the hold that it leaves.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# reports
estimate_parasitics -placement
report_cts -out_file $out/reports/cts_tree.txt
report_clock_arrivals $out/reports/cts_clock.txt
report_stage cts

# the APB registers, which the shift session that follows tells apart from the core's by name
set handle [open $out/reports/cts_pclk_registers.txt w]
foreach pin [register_clock_pins pclk] {
  puts $handle [get_full_name [$pin instance]]
}
close $handle

write_checkpoint 5_0_tree
