source flow/common.tcl
load_kit
read_verilog $out/1_scan.v
link_design $top

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# a partition's M5 tracks line up with the top's when its origin is a multiple of the M5 pitch
# and of the site width
set place_grid 0.432

proc snap_up {value grid} {
  return [expr {$grid * ceil($value / $grid - 1e-9)}]
}

# sides
# partitions and column stages lie east of the spine's west end and every other cell west of it.
# Tensor ports and tensor pins sit on the outer edges and take no part.
set side {}
set start {}
set column_stages 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell_side west
  if {[$master isBlock]} {
    set cell_side spine
  }
  foreach pattern $spine_cells {
    if {[string match $pattern $name]} {
      set cell_side spine
      incr column_stages
    }
  }
  dict set side $name $cell_side
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    dict set start $name 1
  }
}
if {!$column_stages} {
  error "no cell matches the spine patterns"
}

proc outer_pin {iterm} {
  return [expr {[[$iterm getInst] isBlock] && [string match tc_* [[$iterm getMTerm] getName]]}]
}

# the sides whose registers and ports feed a net, through combinational cells
set sources {}
proc source_sides {net} {
  global sources side start
  if {[dict exists $sources $net]} {
    return [dict get $sources $net]
  }
  dict set sources $net {}
  set result {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" && ![string match tc* [$bterm getName]]} {
      lappend result west
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] || [outer_pin $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $start [$inst getName]]} {
      lappend result [dict get $side [$inst getName]]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend result {*}[source_sides [$input getNet]]
      }
    }
  }
  set result [lsort -unique $result]
  dict set sources $net $result
  return $result
}

# walking back from a sink, the first net fed only from the other side is a net that crosses
proc crossing_nets {net own} {
  global crossing visited start
  if {[dict exists $visited $own,$net]} {
    return
  }
  dict set visited $own,$net 1
  set sides [source_sides $net]
  if {$own ni $sides} {
    if {[llength $sides]} {
      dict set crossing $net $own
    }
    return
  }
  if {[llength $sides] == 1} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $start [[$iterm getInst] getName]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          crossing_nets [$input getNet] $own
        }
      }
    }
  }
}

# nets through the spine's west end
set crossing {}
set visited {}
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![outer_pin $iterm]} {
      crossing_nets [$iterm getNet] [dict get $side [$inst getName]]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && ![string match tc* [$bterm getName]]} {
    crossing_nets [$bterm getNet] west
  }
}
set eastward [llength [lsearch -all [dict values $crossing] spine]]
set westward [llength [lsearch -all [dict values $crossing] west]]
set spine_nets [expr {$eastward + $westward}]

# spine height
# east-west tracks on the spine layers, less the top's M6 straps and the router's derating
set tracks_per_um 0.0
foreach name $spine_layers {
  set pitch [expr {[[$tech findLayer $name] getPitch] / double($dbu)}]
  set tracks [expr {1.0 / $pitch}]
  if {$name eq "M6"} {
    set strap_width [dict get $strap_m6 -width]
    set strap_pitch [dict get $strap_m6 -pitch]
    set tracks [expr {$tracks * (1.0 - 2.0 * ($strap_width + $pitch) / $strap_pitch)}]
  }
  set tracks_per_um [expr {$tracks_per_um + $tracks * (1.0 - $spine_track_derating)}]
}
set spine_min [expr {$spine_nets / ($spine_track_share * $tracks_per_um)}]
set spine_height [snap_up $spine_min $row_height]

# outline
set partition_master [[$block findInst [lindex $north_row 0]] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set partition_pitch [snap_up [expr {$partition_width + $channel_min}] $place_grid]
set channel [expr {$partition_pitch - $partition_width}]
set halo_x [expr {$channel / 2.0}]
set south_y [expr {$edge_margin + $strip_depth + $halo_y}]
set north_y [expr {$south_y + $partition_height + $spine_height}]
set die_height [expr {$north_y + $partition_height + $halo_y + $strip_depth + $edge_margin}]

# west region
# sized for the top cells that are not column stages, at their routed area
set cell_area 0.0
set spine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {[dict get $side $name] eq "spine" || ($output ne "" && ![dict exists $start $name] && [source_sides $output] eq "spine")} {
    set spine_area [expr {$spine_area + $area}]
  }
}
set west_area [expr {$cell_area - $spine_area}]
set west_width [expr {$west_area * $growth / $west_utilization / $die_height}]
set west_x [snap_up [expr {$west_width + $halo_x}] $place_grid]
set west_width [expr {$west_x - $halo_x}]
set die_width [snap_up [expr {$west_x + 3 * $partition_pitch + $partition_width + $halo_x}] $site_width]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $edge_margin $die_width [expr {$die_height - $edge_margin}]]
source $tracks_tcl

# partitions
# the south row is mirrored about the x axis, so its tensor pins face the south edge in the same
# west-to-east order as the north row's
foreach row [list $north_row $south_row] y [list $north_y $south_y] orientation {R0 MX} {
  set x $west_x
  foreach name $row {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus LOCKED
    set x [expr {$x + $partition_pitch}]
  }
}

# rows and taps
tapcell -distance 25 -tapcell_master [kit_cell TAPCELL] -endcap_master [kit_cell TAPCELL] \
  -halo_width_x $halo_x -halo_width_y $halo_y

# tensor pins
# each macro pin sits on the outer edge straight above or below the partition pin it feeds, on
# the same layer and track, so the partition's bit order carries to the macro edge
foreach row [list $north_row $south_row] y [list $die_height 0.0] {
  foreach name $row {
    foreach iterm [[$block findInst $name] getITerms] {
      if {![outer_pin $iterm]} {
        continue
      }
      set bterms [[$iterm getNet] getBTerms]
      if {[llength $bterms] != 1} {
        error "$name/[[$iterm getMTerm] getName] does not lead to one macro pin"
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_pin -pin_name [[lindex $bterms 0] getName] -layer $edge_pin_layer -location [list $x $y] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    }
  }
}

# west pins
# the VRF write channel and APB face the south row, the read channel the north row, and the
# command, clock, reset and test pins the spine, where the clock trunk starts
proc ordered_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $ports} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $name -> stem bit
        lappend matched [list $stem [expr {$bit eq "" ? -1 : $bit}] $name]
      }
    }
    foreach entry [lsort -integer -index 1 [lsort -index 0 $matched]] {
      lappend ports [lindex $entry 2]
    }
  }
  return $ports
}

set track_ys [[$block findTrackGrid [$tech findLayer $west_pin_layer]] getGridY]
set used {}
set spine_y [expr {$south_y + $partition_height}]
# the pins keep out of the edge strips, whose M4 straps run to the west edge
foreach patterns [list $west_pins_south $west_pins_spine $west_pins_north] \
    low [list $south_y $spine_y [expr {$spine_y + $spine_height}]] \
    high [list $spine_y [expr {$spine_y + $spine_height}] [expr {$north_y + $partition_height}]] {
  set ports [ordered_ports $patterns]
  set step [expr {($high - $low) / [llength $ports]}]
  set index 0
  foreach name $ports {
    set wanted [expr {round(($low + ($index + 0.5) * $step) * $dbu)}]
    set track [lsearch -sorted -integer -bisect $track_ys $wanted]
    while {[dict exists $used $track] || [dict exists $used [expr {$track - 1}]] || [dict exists $used [expr {$track + 1}]]} {
      incr track
    }
    dict set used $track 1
    set y [expr {[lindex $track_ys $track] / double($dbu)}]
    place_pin -pin_name $name -layer $west_pin_layer -location [list 0.0 $y] \
      -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    incr index
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: [lrange $unplaced 0 9]"
}

# summary
set lines [list \
  [format "die_um %.3f %.3f" $die_width $die_height] \
  [format "spine_nets %d (%d east, %d west)" $spine_nets $eastward $westward] \
  [format "spine_tracks_per_um %.2f" $tracks_per_um] \
  [format "spine_min_um %.2f = %d / (%.2f x %.2f)" $spine_min $spine_nets $spine_track_share $tracks_per_um] \
  [format "spine_um %.3f" $spine_height] \
  [format "channel_um %.3f" $channel] \
  [format "strip_um %.3f" $strip_depth] \
  [format "top_cell_area_um2 %.1f" $cell_area] \
  [format "spine_cell_area_um2 %.1f" $spine_area] \
  [format "west_um %.3f = %.1f um2 x %.2f / %.2f / %.3f um" $west_width $west_area $growth $west_utilization $die_height]]
set handle [open $out/reports/floorplan.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

write_checkpoint 2_floorplan
