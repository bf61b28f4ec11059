# shift mode, after the tree
# In shift mode both clock muxes pass scan_clk, to the APB registers through the short pclk tree
# and to the core registers through the core tree, which reaches them about 500 ps later
# (run top_route_2). Chain 4 passes from one tree to the other, so its stitches into core registers
# missed hold by about that much, and the APB outputs missed their hold budget against the
# registers' mean arrival. This session reads the shift constraints alone, since OpenSTA cannot
# replace the functional port delays that the sign-off helper sets against a reference pin.
source flow/common.tcl
source flow/top/corners.tcl
source flow/top/reports.tcl
read_db $out/5_0_tree.odb
set ::clock_tree_built 1

# shift constraints with scan_en held at the flops (flow/top/shift_constraints.tcl)
source flow/top/shift_constraints.tcl
set_layers
set_routing_layers -clock $clock_layers
set_dont_use $dont_use
estimate_parasitics -placement

# the APB and core registers, as the tree stage found them under the functional clocks
set handle [open $out/reports/cts_pclk_registers.txt]
set apb_names [split [string trim [read $handle]] \n]
close $handle
set apb_pins {}
set core_pins {}
foreach pin [register_clock_pins scan_clk] {
  if {[get_full_name [$pin instance]] in $apb_names} {
    lappend apb_pins $pin
  } else {
    lappend core_pins $pin
  }
}
if {[llength $apb_pins] != [llength $apb_names] || ![llength $core_pins]} {
  error "[llength $apb_pins] of [llength $apb_names] APB registers and [llength $core_pins] core registers found in shift mode"
}

# scan_clk repeater
# the port's input buffer drove the core clock mux across half the die, and sign-off read 0.344 ns
# of slew at the mux against 0.32 ns (run top_route_3): a repeater midway takes half the wire
set core_pin [get_pins $core_scan_clock_pin]
if {[llength $core_pin] != 1} {
  error "$core_scan_clock_pin not found"
}
set core_iterm [sta::sta_to_db_pin $core_pin]
set driver [[$core_iterm getNet] getFirstOutput]
if {$driver eq "NULL"} {
  error "$core_scan_clock_pin has no driver"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set from [[$driver getInst] getBBox]
set to [[$core_iterm getInst] getBBox]
set midway [list [expr {([$from xMin] + [$to xMin]) / 2.0 / $dbu}] [expr {([$from yMin] + [$to yMin]) / 2.0 / $dbu}]]
insert_buffer -buffer_cell $scan_clock_repeater -load_pins $core_pin -location $midway \
  -buffer_name scan_clock_repeater -net_name scan_clock_repeater_net
estimate_parasitics -placement

# how much later scan_clk reaches the core registers than the APB registers, on average over
# the repair corners
set core_means {}
foreach corner $repair_corners {
  dict set core_means $corner [mean_arrival $core_pins $corner]
}
proc scan_clock_offset {} {
  set total 0.0
  foreach corner $::repair_corners {
    set total [expr {$total + [dict get $::core_means $corner] - [mean_arrival $::apb_pins $corner]}]
  }
  return [expr {$total / [llength $::repair_corners]}]
}

# scan clock balance
# delay buffers on the APB clock mux's scan input, which pclk does not pass, one at a time until
# the APB registers' mean arrival lies within the tolerance of the core registers'. A buffer that
# leaves the two further apart than before comes out again.
set mux_pin [get_pins $apb_scan_clock_pin]
if {[llength $mux_pin] != 1} {
  error "$apb_scan_clock_pin not found"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[sta::sta_to_db_inst [$mux_pin instance]] getBBox]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
set start [scan_clock_offset]
set offset $start
set added 0
while {$offset > $scan_clock_tolerance} {
  if {$added >= $scan_clock_max_buffers} {
    error "scan clock balance needs more than $scan_clock_max_buffers delay buffers"
  }
  set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $mux_pin -location $location \
    -buffer_name scan_clock_delay_$added -net_name scan_clock_delay_${added}_net]
  estimate_parasitics -placement
  set previous $offset
  set offset [scan_clock_offset]
  if {$offset >= $previous} {
    error "scan clock delay buffers do not delay the APB registers ($previous ps to $offset ps)"
  }
  if {abs($offset) > abs($previous)} {
    remove_buffers [list $buffer]
    estimate_parasitics -placement
    set offset [scan_clock_offset]
    break
  }
  incr added
}
set lines [list [format "scan_clk core_minus_apb_ps %.1f to %.1f, %d delay buffers at %s (%d APB, %d core registers)" \
  $start $offset $added $apb_scan_clock_pin [llength $apb_pins] [llength $core_pins]]]
detailed_placement
estimate_parasitics -placement

# hold
# the scan stitches and ports in shift mode, with the kit's delay cells only. With scan_en held at
# every scan flop, as in sign-off's shift mode, the functional inputs of the flops are not timed.
# With it left free there, 2,147 endpoints missed hold, most of them functional paths that shift
# mode never clocks, and repair put in 2,241 delay cells.
lappend lines [format "shift before_repair setup_wns_ps %.1f hold_wns_ps %.1f" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
set_dont_use [get_lib_cells */BUF*]
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
# legalizing the delay cells cost up to 16 ps of hold at SS in the first trial: a second pass
# repairs what it moved
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
unset_dont_use [get_lib_cells */BUF*]
set_dont_use $dont_use
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# reports
estimate_parasitics -placement
foreach corner $repair_corners {
  lappend lines [format "shift %s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
set handle [open $out/reports/cts_shift.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

write_checkpoint 5_1_cts
