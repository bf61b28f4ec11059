source flow/common.tcl
load_kit
read_liberty $partition_views/${partition}_ss.lib
read_db $out/3_pdn.odb
read_constraints $sdc_func
set_layers
set_dont_use $dont_use

# a fanout limit of the flow alone, so that repair builds trees for scan_en and the return bus
set_max_fanout $max_fanout [current_design]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# global placement
global_placement -timing_driven -density $place_density

# scan chain
# chain 4 runs through the top's flops in serpentine bands from south to north
set flops {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set band [expr {sqrt(3.0 * $row_area / [llength $flops])}]
set keyed {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr {int(($y - [$core yMin]) / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $inst]
}
set chain {}
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
  lappend chain [lindex $entry 2]
}

# chain ends
# scan_in and scan_out are timed against the core clock's mean arrival, which an APB flop at either
# end would carry across the crossing bound, so both ends are core flops
set apb_flops {}
foreach inst [all_registers -clock pclk] {
  dict set apb_flops [[sta::sta_to_db_inst $inst] getName] 1
}
if {![dict size $apb_flops]} {
  error "no register is clocked by pclk"
}
proc chain_end_allowed {inst apb_flops first_stages} {
  set name [$inst getName]
  if {[dict exists $apb_flops $name]} {
    return 0
  }
  foreach pattern $first_stages {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}
for {set index 0} {![chain_end_allowed [lindex $chain $index] $apb_flops {}]} {incr index} {}
set chain [concat [list [lindex $chain $index]] [lreplace $chain $index $index]]
for {set index [expr {[llength $chain] - 1}]} {![chain_end_allowed [lindex $chain $index] $apb_flops $scan_first_stages]} {incr index -1} {}
set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
puts "scan: chain 4 from [[lindex $chain 0] getName] to [[lindex $chain end] getName], [dict size $apb_flops] APB flops inside"

set previous [[$block findBTerm $scan_input] getNet]
set position 0
set handle [open $out/reports/scan_chain.txt w]
foreach inst $chain {
  [$inst findITerm SI] connect $previous
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block scan_net_$position]
  }
  set previous [$output getNet]
  puts $handle [$inst getName]
  incr position
}
close $handle
[[$block findInst scan_out_driver] findITerm A] connect $previous
puts "scan: chain 4 of [llength $chain] flops, bands of [format %.2f [expr {$band / $dbu}]] um"

# constraint checks
# a clock port of the other mode reaches no register here and has no input delay, which sign-off
# accepts, so that one complaint is left out
tee -quiet -variable setup_log {check_setup -verbose}
set complaints {}
set header ""
set listed 1
foreach line [concat [split $setup_log \n] [list "end"]] {
  if {[regexp {^\S} $line]} {
    if {!$listed} {
      lappend complaints $header
    }
    set header $line
    set listed 0
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set listed 1
  if {![regexp {missing set_input_delay} $header] || $name ni $clock_ports} {
    lappend complaints "$header $name"
  }
}
if {[llength $complaints]} {
  puts $setup_log
  error "check_setup: [lindex $complaints 0] and [expr {[llength $complaints] - 1}] more"
}

# port buffers
# every switching port gets a buffer, which legalization puts in the edge strip or the west region
buffer_ports -inputs -outputs

# repair
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
estimate_parasitics -placement

# timing repair
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# regions
# the west region, the spine and the two edge strips, found from the partitions' places
set west_edge [$core xMax]
set row_spans {}
foreach row [list $south_row $north_row] {
  set low [$core yMax]
  set high [$core yMin]
  foreach name $row {
    set box [[$block findInst $name] getBBox]
    set west_edge [expr {min($west_edge, [$box xMin])}]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  lappend row_spans $low $high
}
lassign $row_spans south_bottom south_top north_bottom north_top
set regions [dict create \
  west [list [$core xMin] [$core yMin] $west_edge [$core yMax]] \
  spine [list $west_edge $south_top [$core xMax] $north_bottom] \
  south_strip [list $west_edge [$core yMin] [$core xMax] $south_bottom] \
  north_strip [list $west_edge $north_top [$core xMax] [$core yMax]]]

proc overlap {box region} {
  lassign $region x0 y0 x1 y1
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

set region_lines {}
dict for {name region} $regions {
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + [overlap [$row getBBox] $region]}]
  }
  set cells 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set area [overlap [$inst getBBox] $region]
      if {$area > 0} {
        set cells [expr {$cells + $area}]
        incr count
      }
    }
  }
  lappend region_lines [format "utilization_%s %.3f (%d cells, %.1f of %.1f um2)" $name \
    [expr {$rows > 0 ? $cells / $rows : 0.0}] $count [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}]]
}

# reports
set reports $out/reports
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay min -group_path_count 5 -format end > $reports/place_hold.txt

# spine paths
# request register to column register, column register to partition pins, partition pins to
# column register, and column register to drain buffer
set request_registers [get_cells {u_crossbar.gen_column*.u_column.read_* u_crossbar.gen_column*.u_column.write_*}]
set column_registers [get_cells {col_* u_crossbar.gen_column*.u_column.north_* u_crossbar.gen_column*.u_column.south_*}]
set partition_inputs [get_pins {u_partition*/col_rd_valid u_partition*/col_rd_addr* u_partition*/col_wr_*}]
set partition_outputs [get_pins {u_partition*/col_rd_data*}]
set return_registers [get_cells {u_crossbar.column_return_data*}]
set drain_buffer [get_cells {u_transposer.drain_slot*}]
set spine_groups [list \
  request_to_column [list -from $request_registers -to $column_registers] \
  column_to_partition [list -from $column_registers -to $partition_inputs] \
  partition_to_column [list -through $partition_outputs -to $return_registers] \
  column_to_drain_buffer [list -from $return_registers -to $drain_buffer]]
set spine_lines {}
set spine_report $reports/place_spine.txt
file delete $spine_report
foreach {name selection} $spine_groups {
  set paths [find_timing_paths -path_delay max {*}$selection]
  if {![llength $paths]} {
    error "no timing path for $name"
  }
  lappend spine_lines [format "spine_%s_slack_ps %.1f" $name [get_property [lindex $paths 0] slack]]
  set handle [open $spine_report a]
  puts $handle "$name"
  close $handle
  report_checks -path_delay max {*}$selection -fields {slew cap fanout} -digits 1 >> $spine_report
}

set handle [open $reports/place_summary.txt w]
puts $handle "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $handle "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $handle [join $spine_lines \n]
puts $handle [join $region_lines \n]
puts $handle "utilization [format %.3f [rsz::utilization]]"
foreach vt $vt_tags {
  puts $handle "cells_[dict get $vt_names $vt] [llength [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$vt"]]"
}
close $handle

# picture
# the supply grid covers the whole macro, so it is left out to show the cells
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png

write_checkpoint 4_place
