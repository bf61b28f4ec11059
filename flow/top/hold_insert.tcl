# hold ECO, third session of a pass: the delay cells on the routed database
# The cells that hold_choose.tcl chose go in at their endpoints, and scan_clk's input buffer takes
# its larger cell. Only those, and an earlier pass's delay cells that took a wider master, move in
# legalization; then every signal net is routed again (below).
source flow/common.tcl
load_kit
source flow/top/hold_common.tcl
read_db [hold_input_db]
set block [ord::get_db_block]
set_layers
set_routing_layers -clock $clock_layers
set reports $out/reports
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# every placed cell stays where it is
set statuses {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set statuses [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental
set touched {}

# scan_clk's input buffer
set buffer [scan_clock_input_buffer]
set replacement [[ord::get_db] findMaster $scan_clock_input_cell]
if {$replacement eq "NULL"} {
  error "no master $scan_clock_input_cell"
}
$buffer swapMaster $replacement
$buffer setPlacementStatus PLACED
foreach iterm [$buffer getITerms] {
  if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
    lappend touched [$iterm getNet]
  }
}

# threshold voltage swaps on the buffers before the endpoints, which keep their footprints, and an
# earlier pass's delay cells that take another delay cell, which are placed again if it is wider
set swapped 0
set resized 0
foreach line [read_lines [hold_file $out swaps]] {
  set split [string last " " $line]
  set inst [$block findInst [string range $line 0 [expr {$split - 1}]]]
  set replacement [[ord::get_db] findMaster [string range $line [expr {$split + 1}] end]]
  if {$inst eq "NULL" || $replacement eq "NULL"} {
    error "[hold_file $out swaps]: cannot make '$line'"
  }
  set width [[$inst getMaster] getWidth]
  if {[$replacement getWidth] != $width && ![string match hold_eco* [$inst getName]]} {
    error "[hold_file $out swaps]: '$line' changes the footprint of a cell that is no delay cell"
  }
  $inst swapMaster $replacement
  if {[$replacement getWidth] > $width} {
    $inst setPlacementStatus PLACED
    incr resized
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lappend touched [$iterm getNet]
    }
  }
  incr swapped
}
puts "hold_insert: $swapped cells change master, $resized of them to a wider one"

# slew repeaters, midway between a driver and an input pin over its transition limit, each before
# the pin's delay cell if it takes one as well
set repeaters 0
foreach line [read_lines [hold_file $out repeaters]] {
  set fields [split $line " "]
  set name [join [lrange $fields 0 end-3] " "]
  lassign [lrange $fields end-2 end] cell x y
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "[hold_file $out repeaters] names $name, which is no pin"
  }
  set iterm [sta::sta_to_db_pin $pin]
  lappend touched [$iterm getNet]
  insert_delay_cell $pin $cell $x $y slew_repeater
  lappend touched [$iterm getNet]
  incr repeaters
}
puts "hold_insert: $repeaters slew repeaters inserted"

# delay cells
set count 0
foreach line [read_lines [hold_file $out cells]] {
  set fields [split $line " "]
  set name [join [lrange $fields 0 end-3] " "]
  lassign [lrange $fields end-2 end] cell x y
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "[hold_file $out cells] names $name, which is no pin"
  }
  set iterm [sta::sta_to_db_pin $pin]
  lappend touched [$iterm getNet]
  insert_delay_cell $pin $cell $x $y
  lappend touched [$iterm getNet]
  incr count
}
puts "hold_insert: $count delay cells inserted"

# legalization moves only the new and resized cells
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

# every signal net loses its wires and is routed again on its guides, which global routing renews
# for the touched nets. With only the touched nets' wires removed, the first attempt of run
# top_route_7 kept 504 metal spacing violations on M1 and M2 through its second and third passes,
# unchanged: the delay cells stand in the edge strips among the kept wires of their neighbours,
# which the router did not move. The clock nets keep theirs unless the ECO touched them: in run
# top_route_9 they were routed again with the rest in each pass, and partition 7's clock pin came
# 9.5 ps earlier at SS after the second pass's routing than on the first pass's, on which the
# second pass had chosen its cells; its tensor inputs then missed setup by up to 6.9 ps in the
# final report, where the choice had read +1.4 ps.
set touched_names {}
foreach net $touched {
  dict set touched_names [$net getName] 1
}
set destroyed 0
set clock_kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && ![dict exists $touched_names [$net getName]]} {
    incr clock_kept
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "hold_insert: [llength [lsort -unique $touched]] nets touched, wires of $destroyed nets removed, $clock_kept clock nets kept"
global_route -end_incremental -congestion_report_file [hold_file $reports congestion rpt]
global_connect

detailed_route -output_drc [hold_file $reports drc rpt] -output_maze [hold_file $out maze log] \
  -droute_end_iter $route_iterations -drc_report_iter_step 4 -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file [hold_file $reports antennas]
if {![design_is_routed]} {
  error "nets are left unrouted"
}
set handle [open [hold_file $reports route] w]
puts $handle "pass $hold_pass"
puts $handle "delay_cells $count"
puts $handle "slew_repeaters $repeaters"
puts $handle "cell_swaps $swapped"
puts $handle "cells_widened $resized"
puts $handle "router_violations $violations"
close $handle
puts "hold_insert: router_violations $violations"
write_checkpoint [hold_checkpoint]
