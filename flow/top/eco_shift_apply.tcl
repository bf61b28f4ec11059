# shift-mode hold ECO, on the routed database
# The delay cells that eco_shift.tcl chose go in where it put them, nearest the loads first. Only
# the new cells are legalized, every other cell stays locked, and only the nets whose pins changed
# lose their wires and are routed again.
# Not yet a make stage (see eco_shift.tcl). Run after eco_shift.tcl, on 5_4_eco.odb, which it
# writes again.
source flow/common.tcl
load_kit
read_db $out/5_4_eco.odb
set_layers
set_routing_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $out/eco_shift_cells.txt]
set entries [split [string trim [read $handle]] \n]
close $handle
if {[llength $entries] == 1 && [lindex $entries 0] eq ""} {
  set entries {}
}

global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set touched {}
# insert_buffer may number the names it is given, so a load on a cell made here is looked up by the
# name that the cell got
set created {}
foreach entry $entries {
  lassign $entry name master x y loads
  set pins {}
  foreach load $loads {
    set split [string last / $load]
    set load_inst [string range $load 0 [expr {$split - 1}]]
    if {[dict exists $created $load_inst]} {
      set load [dict get $created $load_inst]/[string range $load [expr {$split + 1}] end]
    }
    set pin [get_pins -quiet $load]
    if {[llength $pin] != 1} {
      error "eco shift: load $load of $name not found"
    }
    lappend pins $pin
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set touched [$net getName] 1
  }
  set buffer [insert_buffer -buffer_cell $master -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name -net_name ${name}_net]
  set made [get_full_name $buffer]
  dict set created $name $made
  set output [[[ord::get_db_block] findInst $made] findITerm Y]
  dict set touched [[$output getNet] getName] 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# the touched nets lose their wires, and the incremental global route gives them guides
set destroyed 0
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco shift: net $name not found"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental
detailed_route -output_drc $out/reports/eco_shift_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
if {![design_is_routed]} {
  error "nets are left unrouted"
}
set handle [open $out/reports/eco_shift_route.txt w]
puts $handle "delay_cells [llength $entries]"
puts $handle "nets_rerouted $destroyed"
puts $handle "router_violations $violations"
close $handle
puts "eco_shift: [llength $entries] delay cells, $destroyed nets routed again, $violations router violations"
write_checkpoint 5_4_eco
