# shift-mode hold ECO, timing session
# The shift session of run top_route_4 left the scan flops' D inputs untimed, and its sign-off
# found hold misses in shift mode at every corner on the APB inputs (presetn -197 ps at SS), on
# rst_n and on core-to-APB paths, with the APB registers after the registers' mean arrival. This
# session reads the routed top with its extracted parasitics in shift mode, as sign-off does, lets
# hold repair put delay cells on the missed paths, and writes each new cell with its place and its
# loads. The routed database takes them in a session of its own (eco_shift_apply.tcl), since
# extraction drops the router's patches from the database in memory.
# Not yet a make stage: run top_route_4 ran both sessions by hand, and the routing session's
# detailed route had not converged when the run was recorded (runs/top_route_4.rst).
source flow/common.tcl
source flow/top/corners.tcl
source flow/top/reports.tcl
read_db $out/5_4_eco.odb
set_layers
set_dont_use $dont_use
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/5_4_eco.spef
foreach corner $repair_corners {
  read_spef -corner $corner $out/5_4_eco.spef
}

# shift constraints, as the shift session reads them: scan_en held at the scan flops' SE pins, so
# that the clock gates pass scan_clk, and their own test enable checks left out
set ::clock_tree_built 1
source flow/top/shift_constraints.tcl
set routed_hold [sta::worst_slack -min]
set routed_setup [sta::worst_slack -max]

# hold repair with the kit's delay cells only, placed by the repair next to the pins it mends
set_dont_use [get_lib_cells */BUF*]
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
set eco_hold [sta::worst_slack -min]

# the new cells, nearest the loads first, each with its master, place and the loads it drives
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
set order {}
set placed {}
while {[llength $order] < [llength $added]} {
  set progress 0
  foreach inst $added {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set loads {}
    set ready 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {![dict exists $before [$load getName]] && ![dict exists $placed [$load getName]]} {
        set ready 0
        break
      }
      lappend loads "[$load getName]/[[$iterm getMTerm] getName]"
    }
    if {!$ready} {
      continue
    }
    set location [$inst getLocation]
    lappend order [list [$inst getName] [[$inst getMaster] getName] {*}$location $loads]
    dict set placed [$inst getName] 1
    incr progress
  }
  if {!$progress} {
    error "the new cells form a loop"
  }
}
set handle [open $out/eco_shift_cells.txt w]
foreach entry $order {
  puts $handle $entry
}
close $handle

set handle [open $out/reports/eco_shift_summary.txt w]
puts $handle "routed_shift_hold_ps [format %.1f $routed_hold]"
puts $handle "routed_shift_setup_ps [format %.1f $routed_setup]"
puts $handle "delay_cells [llength $order]"
puts $handle "eco_shift_hold_ps [format %.1f $eco_hold]"
close $handle
puts "eco_shift: shift hold [format %.1f $routed_hold] to [format %.1f $eco_hold] ps with [llength $order] delay cells"
