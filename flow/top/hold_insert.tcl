# hold ECO, third session: the delay cells on the routed database
# The cells that hold_choose.tcl chose go in at their endpoints, and scan_clk's input buffer takes
# its larger cell. Only those move in legalization; their nets are routed again, globally and then
# in detail, while every other wire stays.
source flow/common.tcl
load_kit
source flow/top/hold_common.tcl
read_db $out/5_4_eco.odb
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

# threshold voltage swaps on the buffers before the endpoints, which keep their footprints
set swapped 0
foreach line [read_lines $out/hold_eco_swaps.txt] {
  set split [string last " " $line]
  set inst [$block findInst [string range $line 0 [expr {$split - 1}]]]
  set replacement [[ord::get_db] findMaster [string range $line [expr {$split + 1}] end]]
  if {$inst eq "NULL" || $replacement eq "NULL" || [$replacement getWidth] != [[$inst getMaster] getWidth]} {
    error "hold_eco_swaps.txt: cannot make '$line'"
  }
  $inst swapMaster $replacement
  incr swapped
}
puts "hold_insert: $swapped buffers change threshold voltage"

# delay cells
set count 0
foreach line [read_lines $out/hold_eco_cells.txt] {
  set fields [split $line " "]
  set name [join [lrange $fields 0 end-3] " "]
  lassign [lrange $fields end-2 end] cell x y
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "hold_eco_cells.txt names $name, which is no pin"
  }
  set iterm [sta::sta_to_db_pin $pin]
  lappend touched [$iterm getNet]
  insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin -location [list $x $y] \
    -buffer_name hold_eco -net_name hold_eco_net
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ne [[ord::get_db] findMaster $cell]} {
    error "no $cell drives $name after insertion"
  }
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
# which the router did not move.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "hold_insert: [llength [lsort -unique $touched]] nets touched, wires of $destroyed nets removed"
global_route -end_incremental -congestion_report_file $reports/hold_eco_congestion.rpt
global_connect

detailed_route -output_drc $reports/hold_eco_drc.rpt -output_maze $out/hold_eco_maze.log \
  -droute_end_iter $route_iterations -drc_report_iter_step 4 -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $reports/hold_eco_antennas.txt
if {![design_is_routed]} {
  error "nets are left unrouted"
}
set handle [open $reports/hold_eco_route.txt w]
puts $handle "delay_cells $count"
puts $handle "buffer_swaps $swapped"
puts $handle "router_violations $violations"
close $handle
puts "hold_insert: router_violations $violations"
write_checkpoint 5_5_hold
