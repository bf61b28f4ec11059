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
  -sink_clustering_enable -repair_clock_nets -distance_between_buffers $clock_buffer_distance -balance_levels
set_placement_padding -global -left 0 -right 0
detailed_placement

# constraints with the tree
# the port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_clock_arrivals $out/reports/cts_clock_built.txt

# a stage report: its lines go to the file and to the log
proc write_report_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# partition pins on far branches
# The tree builder can hang a partition pin on a branch across the die: in run release_6 partition
# 0's pin, at x = 75 um, took its clock from a level-2 buffer at x = 211 um, over 136 um of clock
# wire split by the long-wire buffer below (21.4 ps of wire at FF and 28.7 ps at SS on the pin's
# path, placement parasitics), while a level-2 buffer of the left half's tree stood 17 um from the
# pin. A wire's delay is the same at SS and FF, and sign-off times a tensor input's setup at SS and
# its hold at FF, where a hold delay cell costs about 2.3 ps of setup for each ps of hold
# (clock_hold_trade): so the input can be closed while its setup at SS plus 2.3 times its hold at
# FF covers the margins, and each ps of wire on the pin's path takes 1.3 ps from that sum. A pin
# whose path carries a wire over the long-wire limit is tried on each buffer of its clock's tree
# within a distance of the pin, through a driver of its own at the pin; the source that gains the
# sum most once the trims below have brought the pin back to its target, counting the trims' delay
# buffers at their SS-to-FF ratio, stays if it gains more than a floor and leaves the pin no later
# at either corner, and no more than a few trims early. In run release_7 partition 0 was so fed
# from the left half's level-2 buffer, and the worst sum of its tensor inputs at the hold ECO's
# first reading rose from -14.7 ps (run release_6) to +24.7 ps; partition 1's fell from +3.9 to
# -8.5 ps, since its own long wire, on the net that partition 0 left, read 26.3 ps at FF where it
# had read 11.3 ps with partition 0's long-wire buffer on that net.
# the stages of a partition pin's clock path, from the pin up to the tree's root: each buffer with
# the pin that it drives on the path and that pin's location (um)
proc pin_clock_path {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [[$block findInst $name] findITerm clk]
  set box [$iterm getBBox]
  set load_xy [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set load_pin [get_pins $name/clk]
  set stages {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL" || [[$output getInst] findITerm A] eq "NULL"} {
      break
    }
    set driver [$output getInst]
    lappend stages [list $driver $load_pin $load_xy]
    set iterm [$driver findITerm A]
    set load_pin [get_pins [$driver getName]/A]
    set location [$driver getLocation]
    set load_xy [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  }
  return $stages
}
set branch_lines {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the instance at the top of a path that climbs through buffer inputs: the clock's root cell
proc clock_path_top {inst} {
  while 1 {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
      return $inst
    }
    set inst [[[$input getNet] getFirstOutput] getInst]
  }
}
# what a move gains in setup at SS plus the trade times hold at FF, the trims counted
proc branch_gain {ss_change ff_change} {
  set trade $::clock_hold_trade
  set ratio $::clock_trim_ratio
  return [expr {$ss_change - $trade * $ff_change + ($trade - $ratio) / (1.0 + $ratio) * ($ss_change + $ff_change)}]
}
foreach name [concat $north_row $south_row] {
  # the path up to the root: its worst wire at FF and its buffers
  set stages [pin_clock_path $name]
  lassign [lindex $stages 0 2] pin_x pin_y
  set worst_wire 0.0
  set path {}
  foreach stage $stages {
    lassign $stage driver load_pin
    lappend path $driver
    sta::worst_slack_cmd max
    set wire [expr {[pin_arrival $load_pin ff] - [pin_arrival [get_pins [$driver getName]/Y] ff]}]
    set worst_wire [expr {max($worst_wire, $wire)}]
  }
  if {![llength $path] || $worst_wire <= $clock_wire_limit} {
    continue
  }
  set top [clock_path_top [lindex $path 0]]
  # the buffers of the same tree near the pin, off its own path
  set candidates {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)_} [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]
        || [lsearch -exact $path $inst] >= 0 || [$inst findITerm Y] eq "NULL" || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set location [$inst getLocation]
    set distance [expr {abs([lindex $location 0] / double($dbu) - $pin_x) + abs([lindex $location 1] / double($dbu) - $pin_y)}]
    if {$distance <= $clock_branch_distance && [clock_path_top $inst] eq $top} {
      lappend candidates [list $inst $distance]
    }
  }
  # each trial times the whole top again, so only the nearest few come early enough at FF to leave
  # room for the pin's driver
  set pin [get_pins $name/clk]
  sta::worst_slack_cmd max
  set before [list [pin_arrival $pin ss] [pin_arrival $pin ff]]
  set early {}
  foreach candidate [lsort -real -index 1 $candidates] {
    if {[pin_arrival [get_pins [[lindex $candidate 0] getName]/Y] ff] <= [lindex $before 1] - $clock_branch_room} {
      lappend early $candidate
    }
  }
  set candidates [lrange $early 0 [expr {$clock_branch_trials - 1}]]
  if {![llength $candidates]} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $clock_pin_driver -load_pins $pin -location [list $pin_x $pin_y] \
    -buffer_name clock_branch_[llength $branch_lines] -net_name clock_branch_[llength $branch_lines]_net]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  set own_net [$input getNet]
  set best ""
  set best_gain $clock_branch_gain_floor
  set best_line ""
  foreach candidate $candidates {
    lassign $candidate inst distance
    $input disconnect
    $input connect [[$inst findITerm Y] getNet]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set ss_change [expr {[pin_arrival $pin ss] - [lindex $before 0]}]
    set ff_change [expr {[pin_arrival $pin ff] - [lindex $before 1]}]
    set gain [branch_gain $ss_change $ff_change]
    if {$ss_change <= 0 && $ff_change <= 0 && $ff_change >= -$clock_branch_max_lead && $gain > $best_gain} {
      set best $inst
      set best_gain $gain
      set best_line [format "%s, %.0f um away: pin %+.1f ps at SS and %+.1f ps at FF, gain %.1f ps" \
        [$inst getName] $distance $ss_change $ff_change $gain]
    }
  }
  $input disconnect
  if {$best eq ""} {
    # the parasitics follow the reconnection before the buffer goes (EST-0104 otherwise)
    $input connect $own_net
    estimate_parasitics -placement
    remove_buffers [list $buffer]
    estimate_parasitics -placement
    lappend branch_lines [format "%s: %.1f ps of wire at FF at most on its path; %d buffers tried, none gains over %.1f ps" \
      $name $worst_wire [llength $candidates] $clock_branch_gain_floor]
    continue
  }
  $input connect [[$best findITerm Y] getNet]
  estimate_parasitics -placement
  lappend branch_lines [format "%s: %.1f ps of wire at FF at most on its path; %d buffers tried; fed from %s by %s %s" \
    $name $worst_wire [llength $candidates] $best_line $clock_pin_driver [get_full_name $buffer]]
}
lappend branch_lines "partition pins fed from a nearer tree buffer: [llength [lsearch -all $branch_lines {* fed from *}]]"
write_report_lines $out/reports/cts_clock_branches.txt $branch_lines

# long wires on the partition pins' branches
# the kit has one set of RC rules, so a wire's delay is the same at every corner, while a cell's
# grows about 1.6 times from FF to SS, as the registers' mean does. In run release_2 the tree left
# 30.7 and 26.2 ps of wire at FF between a branch buffer and the leaves of partitions 0 and 1,
# whose pins then came as late after the mean at FF as at SS, with no window between a tensor
# input's setup at SS and its hold at FF. A buffer midway on such a wire, driving only the next
# buffer on the pin's path, adds cell delay there, which slows from FF to SS as the mean does; the
# trims below then bring the pin back to its target. In the scratch run release_3 four wires got
# one (partition 0's: 33.1 ps of wire at FF, 43.3 ps with the buffer), and at the tree stage the
# pins of partitions 0, 1 and 7 came 5.4, 9.1 and 11.1 ps later after the mean at SS than at FF
# (run release_2: 1.6, 2.9 and 5.3 ps). Each half is split again while over the limit, to a depth
# (settings); the pin's own wire counts too.
set wire_lines {}
set wire_buffers 0
proc clock_wire_delay {driver_pin load_pin} {
  sta::worst_slack_cmd max
  return [expr {[pin_arrival $load_pin ff] - [pin_arrival $driver_pin ff]}]
}
proc inst_xy {inst} {
  set location [$inst getLocation]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}
# the wire from a driver to one load: a buffer midway while it is over the limit, and each half so
# again, to the depth set
proc split_clock_wire {name driver load_pin load_xy depth} {
  set driver_pin [get_pins [$driver getName]/Y]
  set wire [clock_wire_delay $driver_pin $load_pin]
  if {$wire <= $::clock_wire_limit || $depth >= $::clock_wire_depth} {
    return
  }
  lassign [inst_xy $driver] x0 y0
  lassign $load_xy x1 y1
  set location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  set buffer [insert_buffer -buffer_cell $::clock_wire_buffer -load_pins $load_pin -location $location \
    -buffer_name clock_wire_$::wire_buffers -net_name clock_wire_${::wire_buffers}_net]
  incr ::wire_buffers
  estimate_parasitics -placement
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  set after [clock_wire_delay $driver_pin $load_pin]
  lappend ::wire_lines [format "%s: %s to %s, %.1f ps of wire at FF, %.1f ps with %s %s midway" \
    $name [$driver getName] [get_full_name $load_pin] $wire $after $::clock_wire_buffer [$inst getName]]
  # the half after the buffer, then the one before it
  split_clock_wire $name $inst $load_pin $load_xy [expr {$depth + 1}]
  split_clock_wire $name $driver [get_pins [$inst getName]/A] $location [expr {$depth + 1}]
}
foreach name [concat $north_row $south_row] {
  # the path from the pin up to the tree's root, one wire at a time, the pin's own first; a split
  # changes only the net below the stage's buffer, so the stages are read once
  foreach stage [pin_clock_path $name] {
    lassign $stage driver load_pin load_xy
    split_clock_wire $name $driver $load_pin $load_xy 0
  }
}
lappend wire_lines "clock wires over $clock_wire_limit ps at FF on the partition pins' paths: [llength $wire_lines]"
write_report_lines $out/reports/cts_clock_wires.txt $wire_lines
detailed_placement
estimate_parasitics -placement

# partition clock pins
# the tree builder delays each partition pin as far as the latest register branch. Each pin is
# brought to the registers' mean arrival less the view's insertion delay, plus a lead (settings) for the
# tensor inputs, by taking out the delay buffers that drive it alone or by adding more. In run
# top_route_3 the one delay buffer size left partition 7 12.6 ps early at SS, where its tensor
# inputs then missed setup by 9.1 ps while its outputs kept 58 ps: so each added buffer is the one
# of several sizes and threshold voltages that comes nearest the target, and the target lies
# after the mean.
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
  return [expr {$total / [llength $::repair_corners] - $::partition_clock_lead}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trim_lines {}
set inserted 0
set partition_names [concat $north_row $south_row]
proc partition_pin {name} {
  return [get_pins $name/clk]
}
# the sum of the pins' distances from their targets, which a change shared by several pins must lower
proc partition_spread {} {
  set total 0.0
  foreach name $::partition_names {
    set total [expr {$total + abs([partition_offset [partition_pin $name]])}]
  }
  return $total
}
set starts {}
foreach name $partition_names {
  dict set starts $name [partition_offset [partition_pin $name]]
}

# late pins: delay buffers that drive a pin alone come out, and then the buffer that drives the pin
# is tried at stronger sizes. With the tree's levels balanced the pins hang on shared leaves, and in
# run top_route_5 two pins stayed 10 and 13 ps late with no delay buffer of their own.
set removed {}
set upsized {}
foreach name $partition_names {
  set pin [partition_pin $name]
  set iterm [[$block findInst $name] findITerm clk]
  set offset [partition_offset $pin]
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
    dict incr removed $name
    estimate_parasitics -placement
    set offset [partition_offset $pin]
  }
  if {$offset > $clock_trim_tolerance} {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[string match clkbuf_* [$driver getName]]} {
      foreach cell $clock_trim_upsize_cells {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL" || [$master getWidth] < [[$driver getMaster] getWidth]} {
          continue
        }
        set before [partition_spread]
        set previous [$driver getMaster]
        $driver swapMaster $master
        estimate_parasitics -placement
        if {[partition_spread] < $before} {
          dict lappend upsized $name "[$driver getName] $cell"
        } else {
          $driver swapMaster $previous
          estimate_parasitics -placement
        }
      }
    }
  }
}

# early pins: first a strong driver of the pin's own, which stays only if the pin is still not late
# with it, so that the delay buffers after it drive only its input and the pin keeps a sharp
# transition; then a delay buffer at a time before that driver (or before the pin, where it did not
# stay), each the size of several that lands nearest the target
set drivers {}
foreach name $partition_names {
  set pin [partition_pin $name]
  set iterm [[$block findInst $name] findITerm clk]
  set offset [partition_offset $pin]
  set added {}
  set box [$iterm getBBox]
  set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set load_pin $pin
  if {$offset < -$clock_trim_tolerance} {
    # insert_buffer appends a number to the name it is given, so the buffer is kept by the handle
    # it returns (remove_buffers with an empty list would strip every buffer, the tree too)
    set driver [insert_buffer -buffer_cell $clock_pin_driver -load_pins $pin -location $location \
      -buffer_name clock_pin_driver_$inserted -net_name clock_pin_driver_${inserted}_net]
    incr inserted
    estimate_parasitics -placement
    set trial [partition_offset $pin]
    if {$trial > $clock_trim_tolerance} {
      remove_buffers [list $driver]
      estimate_parasitics -placement
    } else {
      set offset $trial
      set load_pin [get_pins [get_full_name $driver]/A]
      if {[llength $load_pin] != 1} {
        error "pin driver [get_full_name $driver] has no input pin A"
      }
      dict set drivers $name [get_full_name $driver]
    }
  }
  while {$offset < -$clock_trim_tolerance} {
    # each size in turn, and the one that lands nearest the target stays
    set best ""
    set best_offset $offset
    foreach cell $clock_trim_cells {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pin -location $location \
        -buffer_name clock_trim_$inserted -net_name clock_trim_${inserted}_net]
      estimate_parasitics -placement
      set trial [partition_offset $pin]
      remove_buffers [list $buffer]
      if {abs($trial) < abs($best_offset)} {
        set best $cell
        set best_offset $trial
      }
    }
    if {$best eq ""} {
      estimate_parasitics -placement
      break
    }
    insert_buffer -buffer_cell $best -load_pins $load_pin -location $location \
      -buffer_name clock_trim_$inserted -net_name clock_trim_${inserted}_net
    incr inserted
    lappend added $best
    estimate_parasitics -placement
    set offset [partition_offset $pin]
  }
  dict set adds $name $added
}
foreach name $partition_names {
  set pin [partition_pin $name]
  lappend trim_lines [format "%s offset_ps %.1f to %.1f from a lead of %.1f, %d delay buffers removed, upsized: %s, pin driver: %s, added: %s, transition_ps %.1f" \
    $name [dict get $starts $name] [partition_offset $pin] $partition_clock_lead \
    [expr {[dict exists $removed $name] ? [dict get $removed $name] : 0}] \
    [expr {[dict exists $upsized $name] ? [join [dict get $upsized $name] ", "] : "none"}] \
    [expr {[dict exists $drivers $name] ? $clock_pin_driver : "none"}] \
    [expr {[llength [dict get $adds $name]] ? [join [dict get $adds $name]] : "none"}] \
    [get_property $pin slew_max]]
}
write_report_lines $out/reports/cts_partition_pins.txt $trim_lines
detailed_placement
estimate_parasitics -placement

# port registers
# sign-off holds the registers on port paths to a window about the mean arrival. In run top_route_3
# the tree left one clock buffer driving fifteen leaves spread over 95 um of the spine, and the
# port registers on the leaves furthest from it came 72 to 91 ps after the mean at SS, against 47
# ps allowed. First every clock buffer that drives others over a wide spread moves to the middle
# of them, where it stays if the port registers' worst offset falls; then each port register
# still outside the target, if it is late, gets a stronger leaf buffer and then, if still late, is
# clocked from one level higher in the tree, while the clock slew at the register clock pins there
# stays under the limit; if it is early, it is clocked through a delay buffer; each step stays
# only while it brings the register nearer the mean.
proc port_clock_pins {} {
  set found {}
  foreach pin [register_clock_pins clk] {
    if {[dict exists $::port_names [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend found $pin
    }
  }
  return $found
}
# {worst offset, its pin}, with each register's offset taken at the corner where it is furthest
# from that corner's mean
proc port_offsets {} {
  sta::worst_slack_cmd max
  set all [register_clock_pins clk]
  set offsets {}
  foreach corner $::repair_corners {
    set mean [mean_arrival $all $corner]
    foreach pin $::port_pins {
      set offset [expr {[pin_arrival $pin $corner] - $mean}]
      if {![dict exists $offsets $pin] || abs($offset) > abs([dict get $offsets $pin])} {
        dict set offsets $pin $offset
      }
    }
  }
  return $offsets
}
proc worst_port_offset {} {
  set worst 0.0
  dict for {pin offset} [port_offsets] {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}
# the worst clock slew at the register clock pins on the net that clocks a register, at the worst
# corner loaded: sign-off limits the slew at registers' clock pins, and the upper nets' own buffer
# loads already see more
proc clock_net_slew {pin} {
  set worst 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input && name == CLK"] {
    set slew [get_property $load slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}
# the worst setup slack at a register's data inputs
proc data_setup_slack {pin} {
  set worst 1e9
  foreach input [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    if {[get_full_name $input] eq [get_full_name $pin]} {
      continue
    }
    set slack [get_property $input slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
# the partition pins' worst distance from their targets (the trims' measure, with the registers'
# mean of the moment). A buffer that drives others may also drive the branch of a partition pin:
# in run release_1 14 buffers moved, among them the two that drive the branches of partitions 0
# to 3 and 5 to 7 (each found at the centre of its loads), and the pins, trimmed to within 4.1 ps
# of their targets, ended the stage 12 ps early (partition 0) to 22 ps late (partition 2);
# partitions 0 and 1's tensor inputs missed setup by 27 ps at global routing. A move stays only
# while every pin stays within the trim tolerance, or within the worst distance before the moves.
proc partition_worst_now {} {
  sta::worst_slack_cmd max
  set all [register_clock_pins clk]
  set means_now {}
  foreach corner $::repair_corners {
    dict set means_now $corner [mean_arrival $all $corner]
  }
  set worst 0.0
  foreach name $::partition_names {
    set total 0.0
    foreach corner $::repair_corners {
      set arrival [expr {[pin_arrival [partition_pin $name] $corner] + [dict get $::insertions $corner]}]
      set total [expr {$total + $arrival - [dict get $means_now $corner]}]
    }
    set worst [expr {max($worst, abs($total / [llength $::repair_corners] - $::partition_clock_lead))}]
  }
  return $worst
}
set port_names [port_registers]
set port_pins [port_clock_pins]
set start_worst [worst_port_offset]
set worst $start_worst
set partition_start [partition_worst_now]
set partition_limit [expr {max($partition_start, $clock_trim_tolerance)}]
set moved 0
set kept_for_pins 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output && [string match clkbuf_* [[$iterm getInst] getName]]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if {[llength $xs] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] < $clock_spread_limit * $dbu} {
    continue
  }
  set old [$inst getLocation]
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  estimate_parasitics -placement
  set trial [worst_port_offset]
  if {$trial < $worst && [partition_worst_now] <= $partition_limit} {
    set worst $trial
    incr moved
  } else {
    if {$trial < $worst} {
      incr kept_for_pins
    }
    $inst setLocation {*}$old
  }
}
estimate_parasitics -placement
set port_lines [list [format "port registers %d, worst offset %.1f ps, %.1f ps after %d clock buffers moved" \
  [llength $port_pins] $start_worst $worst $moved] \
  [format "partition pins' worst distance from target %.1f ps before the moves, %.1f ps after; %d moves not taken for the pins" \
  $partition_start [partition_worst_now] $kept_for_pins]]

set settled {}
set delayed 0
set raised 0
set upsized 0
while {1} {
  set offsets [port_offsets]
  set pin ""
  set offset 0.0
  dict for {candidate value} $offsets {
    if {![dict exists $settled $candidate] && abs($value) > abs($offset)} {
      set pin $candidate
      set offset $value
    }
  }
  if {$pin eq "" || abs($offset) <= $port_skew_target} {
    break
  }
  dict set settled $pin 1
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set name [get_full_name $pin]
  if {$offset > 0} {
    # late: clocked from the net that drives its leaf buffer
    set driver [[$net getFirstOutput] getInst]
    if {![string match clkbuf_* [$driver getName]]} {
      continue
    }
    # a stronger leaf buffer first, which brings its whole leaf earlier, while no port register
    # goes further from the mean than the worst one is now
    set before_worst [worst_port_offset]
    set leaf_master [$driver getMaster]
    foreach cell $port_leaf_cells {
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL" || [$master getWidth] <= [[$driver getMaster] getWidth]} {
        continue
      }
      set previous [$driver getMaster]
      $driver swapMaster $master
      estimate_parasitics -placement
      set trial [dict get [port_offsets] $pin]
      if {abs($trial) < abs($offset) && [worst_port_offset] <= $before_worst} {
        lappend port_lines [format "%s %+.1f to %+.1f ps, leaf buffer %s now %s" $name $offset $trial \
          [$driver getName] $cell]
        incr upsized
        set offset $trial
      } else {
        $driver swapMaster $previous
        estimate_parasitics -placement
        break
      }
    }
    if {abs($offset) <= $port_skew_target} {
      continue
    }
    set upper ""
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set upper [$input getNet]
      }
    }
    if {$upper eq ""} {
      continue
    }
    set slack_before [data_setup_slack $pin]
    $iterm disconnect
    $iterm connect $upper
    estimate_parasitics -placement
    set trial [dict get [port_offsets] $pin]
    # the earlier clock takes setup slack from the register's own inputs: in run top_route_4 a
    # register moved from +44 to +3 ps kept 7 ps here, from placement, and missed by 31 ps at
    # global route behind a hold delay cell
    set slack_after [data_setup_slack $pin]
    # each register hung on the upper net loads it further: in run top_route_4, 17 registers moved
    # onto one level-1 net gave them 163 ps of clock slew at TT, against sign-off's 60
    set slew_after [clock_net_slew $pin]
    if {abs($trial) < abs($offset) && $slack_after >= min($slack_before, $port_move_setup_floor)
        && $slew_after <= $port_move_slew_limit} {
      incr raised
      lappend port_lines [format "%s %+.1f to %+.1f ps, clocked from %s (clock slew %.1f ps)" \
        $name $offset $trial [$upper getName] $slew_after]
    } else {
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
    }
  } else {
    # early: through a delay buffer
    set box [$iterm getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set buffer [insert_buffer -buffer_cell $clock_delay_buffer -load_pins $pin -location $location \
      -buffer_name port_clock_delay_$delayed -net_name port_clock_delay_${delayed}_net]
    estimate_parasitics -placement
    set trial [dict get [port_offsets] $pin]
    if {abs($trial) < abs($offset)} {
      incr delayed
      lappend port_lines [format "%s %+.1f to %+.1f ps through a delay buffer" $name $offset $trial]
    } else {
      remove_buffers [list $buffer]
      estimate_parasitics -placement
    }
  }
}
lappend port_lines [format "worst port offset %.1f ps: %d leaf buffers upsized, %d registers clocked one level higher, %d delayed" \
  [worst_port_offset] $upsized $raised $delayed]
write_report_lines $out/reports/cts_port_registers.txt $port_lines

# far registers
# The tree builder can hang a register on a leaf whose buffer stands far from it: in run top_route_9
# a crossbar register stood about 103 um from its leaf buffer and the leaf's ten other sinks, and
# read 94.4 ps of clock transition at SS (84.5 ps at TT) after this stage and 119.7 ps at TT once
# routed, against sign-off's 60 ps at TT; no other register read over 53 ps at SS. Each register
# whose clock pin reads over the port registers' slew limit at the worst corner loaded moves to the
# leaf of the same tree (the same net above the buffers) that clocks registers alone and whose
# buffer stands nearest it, if the transition on that leaf then stays under the limit, and neither
# the register nor any port register goes further from the mean than the port target or than
# before.
proc clock_tree_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL"} {
      return $net
    }
    set net $above
  }
  return $net
}
# the leaves that clock registers alone, since a leaf of partition pins or clock gates comes at
# another latency
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
    continue
  }
  set registers_only 1
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && ([$master isBlock] || [string match ICG* [$master getName]])} {
      set registers_only 0
    }
  }
  if {$registers_only} {
    lappend leaves $inst
  }
}
# a register's distance from the registers' mean arrival, at the corner where it is furthest
proc register_offset {pin clock} {
  set worst 0.0
  foreach corner $::repair_corners {
    set offset [expr {[pin_arrival $pin $corner] - [mean_arrival [register_clock_pins $clock] $corner]}]
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}
set far_lines {}
foreach clock {clk pclk} {
  foreach pin [register_clock_pins $clock] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= $port_move_slew_limit} {
      continue
    }
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set root [clock_tree_root $net]
    set box [$iterm getBBox]
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      set leaf_net [[$leaf findITerm Y] getNet]
      if {$leaf_net eq $net || [clock_tree_root $leaf_net] ne $root} {
        continue
      }
      set location [$leaf getLocation]
      set distance [expr {abs([lindex $location 0] - [$box xMin]) + abs([lindex $location 1] - [$box yMin])}]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend far_lines [format "%s %.1f ps, no other leaf of its tree" $name $slew]
      continue
    }
    set before_worst [worst_port_offset]
    set before_offset [register_offset $pin $clock]
    $iterm disconnect
    $iterm connect $best
    estimate_parasitics -placement
    set trial [get_property $pin slew_max]
    set leaf_slew [clock_net_slew $pin]
    if {$trial <= $port_move_slew_limit && $leaf_slew <= $port_move_slew_limit
        && [worst_port_offset] <= max($before_worst, $port_skew_target)
        && [register_offset $pin $clock] <= max($before_offset, $port_skew_target)} {
      lappend far_lines [format "%s %.1f to %.1f ps, moved from %s to %s (%.1f um away)" $name $slew $trial \
        [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    } else {
      $iterm disconnect
      $iterm connect $net
      estimate_parasitics -placement
      lappend far_lines [format "%s %.1f ps, left on %s: %.1f ps on %s" $name $slew [$net getName] $trial [$best getName]]
    }
  }
}
lappend far_lines "registers over the clock slew limit of $port_move_slew_limit ps at the worst corner loaded: [llength $far_lines]"
write_report_lines $out/reports/cts_far_registers.txt $far_lines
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
