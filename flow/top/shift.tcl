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

# how much later scan_clk reaches the core registers than the APB registers, at each repair corner
set core_means {}
foreach corner $repair_corners {
  dict set core_means $corner [mean_arrival $core_pins $corner]
}
proc scan_clock_offsets {} {
  set offsets {}
  foreach corner $::repair_corners {
    dict set offsets $corner [expr {[dict get $::core_means $corner] - [mean_arrival $::apb_pins $corner]}]
  }
  return $offsets
}
proc worst_scan_clock_offset {offsets} {
  set worst 0.0
  dict for {corner offset} $offsets {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}
proc offsets_text {offsets} {
  set words {}
  dict for {corner offset} $offsets {
    lappend words [format "%s %+.1f" $corner $offset]
  }
  return [join $words ", "]
}

# scan clock balance
# delay buffers on the APB clock mux's scan input, which pclk does not pass. Buffers inserted at one
# spot read too fast until legalization spreads them and gives them wire: in run top_route_4, 25 of
# them balanced the two trees on average over SS and FF by that estimate, and sign-off then read the
# APB registers 206 ps after the core's at SS. So the estimate only sets the first count; after
# legalization the chain is trimmed one buffer at a time, each trial legalized, while the worse of
# the two corners comes nearer the core registers' mean.
set mux_pin [get_pins $apb_scan_clock_pin]
if {[llength $mux_pin] != 1} {
  error "$apb_scan_clock_pin not found"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[sta::sta_to_db_inst [$mux_pin instance]] getBBox]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
set chain {}
set serial 0
# insert_buffer appends a number to the name that it is given, so the chain keeps each buffer's own
# name, and a name that is not found stops the session (remove_buffers with an empty list would
# strip every buffer, the clock tree too)
proc add_scan_clock_delay {} {
  set buffer [insert_buffer -buffer_cell $::clock_delay_buffer -load_pins $::mux_pin -location $::location \
    -buffer_name scan_clock_delay_$::serial -net_name scan_clock_delay_${::serial}_net]
  incr ::serial
  set name [get_full_name $buffer]
  lappend ::chain $name
  return $name
}
proc remove_scan_clock_delay {} {
  set name [lindex $::chain end]
  set ::chain [lrange $::chain 0 end-1]
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} {
    error "scan clock delay buffer $name not found"
  }
  remove_buffers $cells
  return $name
}
proc min_offset {offsets} {
  return [tcl::mathfunc::min {*}[dict values $offsets]]
}
proc max_offset {offsets} {
  return [tcl::mathfunc::max {*}[dict values $offsets]]
}

set start [scan_clock_offsets]
set offsets $start
while {[min_offset $offsets] > $scan_clock_tolerance} {
  if {[llength $chain] >= $scan_clock_max_buffers} {
    error "scan clock balance needs more than $scan_clock_max_buffers delay buffers"
  }
  add_scan_clock_delay
  estimate_parasitics -placement
  set previous $offsets
  set offsets [scan_clock_offsets]
  if {[max_offset $offsets] >= [max_offset $previous]} {
    error "scan clock delay buffers do not delay the APB registers ([offsets_text $previous] to [offsets_text $offsets])"
  }
  if {[worst_scan_clock_offset $offsets] > [worst_scan_clock_offset $previous]} {
    remove_scan_clock_delay
    estimate_parasitics -placement
    set offsets [scan_clock_offsets]
    break
  }
}
set estimated $offsets
set estimated_count [llength $chain]
detailed_placement
estimate_parasitics -placement
set offsets [scan_clock_offsets]
set legalized $offsets
# one trial change of the chain, legalized: kept if the worse corner comes nearer the mean, else undone
proc trim_trial {change undo} {
  $change
  detailed_placement
  estimate_parasitics -placement
  set trial [scan_clock_offsets]
  if {[worst_scan_clock_offset $trial] < [worst_scan_clock_offset $::offsets]} {
    set ::offsets $trial
    return 1
  }
  $undo
  return 0
}
# the signed offset of the corner furthest from the core registers' mean
proc worst_signed_offset {offsets} {
  set worst 0.0
  dict for {corner offset} $offsets {
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  return $worst
}
# Each trial takes the worse corner towards the mean: one buffer out where the APB registers come
# late there, one in where they come early, kept only if the worse of the two corners comes nearer.
# The corners can lie on either side: the buffers slow more from FF to SS than the core tree's lead
# does, and in run top_route_9 the estimate and legalization left the APB registers 66.9 ps late at
# SS and 15.7 ps early at FF, which a rule that moved the chain only with both corners on one side
# left as it was.
set trims 0
while {[worst_scan_clock_offset $offsets] > $scan_clock_tolerance && $trims < $scan_clock_max_buffers} {
  incr trims
  set worst [worst_signed_offset $offsets]
  if {$worst < 0 && [llength $chain] && [trim_trial remove_scan_clock_delay add_scan_clock_delay]} {
    continue
  }
  if {$worst > 0 && [trim_trial add_scan_clock_delay remove_scan_clock_delay]} {
    continue
  }
  # no trial that brings the worse corner nearer: the chain stays as it is
  detailed_placement
  estimate_parasitics -placement
  set offsets [scan_clock_offsets]
  break
}
set lines [list [format "scan_clk core_minus_apb_ps %s before, %s with %d delay buffers by estimate, %s legalized, %s after %d trims with %d delay buffers at %s (%d APB, %d core registers)" \
  [offsets_text $start] [offsets_text $estimated] $estimated_count [offsets_text $legalized] [offsets_text $offsets] $trims \
  [llength $chain] $apb_scan_clock_pin [llength $apb_pins] [llength $core_pins]]]
if {[worst_scan_clock_offset $offsets] > $scan_clock_limit} {
  error "scan clock balance: [offsets_text $offsets] after the trims, beyond $scan_clock_limit ps"
}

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
