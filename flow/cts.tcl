source flow/common.tcl
source flow/clock_skew.tcl
source flow/scan_order.tcl
load_corners
read_db $out/4_place.odb
read_constraints $sdc_func
set_layers
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]

# port buffers
# every port that switches meets a buffer of its own, so that the top sees one known load and drive
buffer_ports -inputs -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer
detailed_placement

# clock gates
# the wrapper's ICGx1 in RVT takes 70 ps at SS to drive a subtree, and the partition gate's enable,
# which comes from rst_n on the port budget, loses all of it, so every gate is sized up here
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# clock tree
# the tree builder carries each gate's subtree delay up to the gate's own sink, which lines up the
# free-running, singly gated and doubly gated registers at the ports within a few tens of ps
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
trim_delay_chains clk $delay_trim

# clock port buffer
# the port drives one buffer beside it, so that the parent's driver sees that buffer's input and a
# short wire as the port's load, rather than the wire to the root buffer in the middle of the block
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set clock_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend clock_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set port_box [[[ord::get_db_block] findBTerm clk] getBBox]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set port_buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$clock_root_buffer] 0] -load_pins $clock_loads \
  -location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMax]) / $dbu + 2.0}]] \
  -buffer_name clock_port_buffer -net_name clock_port_net]
detailed_placement

# scan order by clock leaf
# the chain from placement crosses between gated subtrees at almost every stitch, and each such
# stitch then needs a hold cell, so the chain is stitched again along the tree
restitch_scan_chain $scan_input $scan_output $out/reports/cts_scan_chain.txt

# scan enable tree
# case analysis holds scan_en constant, so repair has left its 3,900 loads on one net; with the
# case lifted for this step alone, repair gives it a buffer tree under the fanout limit
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# propagated constraints
# port budgets count from the mean arrival of the built tree, so the SDC is read again
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
set tree_wns [sta::worst_slack -max]
set tree_hold [sta::worst_slack -min]

# timing repair
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# a delay cell is too coarse where the setup and hold windows of a port path nearly meet, so
# plain buffers close what the delay cells left
set_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
set reports $out/reports
set skew [report_port_skew clk $reports/cts_skew.txt]
report_clock_latency -clocks clk > $reports/cts_latency.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/cts_hold.txt
set setup [get_property [lindex [find_timing_paths -path_delay max -scenes ss] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scenes ff] 0] slack]
set handle [open $reports/cts_summary.txt w]
puts $handle "tree_wns_ps [format %.1f $tree_wns]"
puts $handle "tree_hold_ps [format %.1f $tree_hold]"
puts $handle "wns_ps [format %.1f $setup]"
puts $handle "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $handle "hold_ff_ps [format %.1f $hold]"
puts $handle "port_skew_ps [format %.1f $skew]"
puts $handle "clock_buffers [llength [get_cells -quiet {clkbuf* delaybuf*}]]"
puts $handle "hold_cells [llength [get_cells -quiet hold*]]"
puts $handle "utilization [format %.3f [rsz::utilization]]"
close $handle

write_checkpoint 4_cts
