source flow/settings/asap7.tcl
source flow/settings/$::env(LEVEL).tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(OUT)/4_place.odb"}]
set floorplan_report $::env(OUT)/reports/floorplan.txt

foreach lef [kit_lefs] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
  puts [format "%-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / $::dbu}]
}

# partitions
set boxes {}
foreach name [concat $north_row $south_row] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "$database has no $name"
  }
  dict set boxes $name [$inst getBBox]
}

# orientation and order
set faults {}
foreach row [list $north_row $south_row] wanted {R0 MX} {
  set last ""
  foreach name $row {
    set orientation [[$block findInst $name] getOrient]
    if {$orientation ne $wanted} {
      lappend faults "$name is $orientation"
    }
    if {$last ne "" && [[dict get $boxes $name] xMin] <= [[dict get $boxes $last] xMin]} {
      lappend faults "$name not east of $last"
    }
    set last $name
  }
}
foreach north $north_row south $south_row {
  if {[[dict get $boxes $north] yMin] <= [[dict get $boxes $south] yMax]} {
    lappend faults "$north not north of $south"
  }
}
verdict orientation [expr {![llength $faults]}] "north row R0, south row MX, west to east by number; faults: $faults"

# legal macro placement
# inside the core, on the manufacturing grid, on the M5 tracks of the top, apart, and fixed
set grid [$tech getManufacturingGrid]
set m5_pitch [[$tech findLayer M5] getPitch]
set faults {}
set names [dict keys $boxes]
foreach name $names {
  set inst [$block findInst $name]
  set box [dict get $boxes $name]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMin] % $m5_pitch} {
    lappend faults "$name off grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  foreach other [lrange $names [expr {[lsearch $names $name] + 1}] end] {
    set box2 [dict get $boxes $other]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
}
if {[catch {check_placement} message]} {
  lappend faults "check_placement: $message"
}
verdict macros [expr {![llength $faults]}] "partitions legal and fixed, cells legal; faults: [lrange $faults 0 5]"

# channels
# between neighbours of a row, between a partition and its edge strip, and at the east edge
set faults {}
set widths {}
foreach row [list $north_row $south_row] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set width [microns [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]]
    lappend widths [format %.3f $width]
    if {$width < 0 || $width > 12.0} {
      lappend faults [format "%s to %s %.3f um" $west $east $width]
    }
  }
  set last [dict get $boxes [lindex $row end]]
  set width [microns [expr {[$die xMax] - [$last xMax]}]]
  if {$width > 12.0} {
    lappend faults [format "%s to the east edge %.3f um" [lindex $row end] $width]
  }
}

# the strip is the rows between a partition and the macro edge
foreach name [concat $north_row $south_row] {
  set box [dict get $boxes $name]
  set north [expr {$name in $north_row}]
  set inner ""
  foreach row [$block getRows] {
    set rowbox [$row getBBox]
    if {[$rowbox xMax] <= [$box xMin] || [$rowbox xMin] >= [$box xMax]} {
      continue
    }
    if {$north && [$rowbox yMin] >= [$box yMax]} {
      set inner [expr {$inner eq "" ? [$rowbox yMin] : min($inner, [$rowbox yMin])}]
    } elseif {!$north && [$rowbox yMax] <= [$box yMin]} {
      set inner [expr {$inner eq "" ? [$rowbox yMax] : max($inner, [$rowbox yMax])}]
    }
  }
  if {$inner eq ""} {
    lappend faults "$name has no edge strip"
    continue
  }
  set gap [microns [expr {$north ? $inner - [$box yMax] : [$box yMin] - $inner}]]
  set depth [microns [expr {$north ? [$core yMax] - $inner : $inner - [$core yMin]}]]
  if {$gap < 0 || $gap > 12.0 || $depth < 1.5 || $depth > 3.0} {
    lappend faults [format "%s strip %.3f um deep, %.3f um away" $name $depth $gap]
  }
}
verdict channels [expr {![llength $faults]}] "row channels $widths um, at most 12; edge strips 1.5 to 3 um deep; faults: [lrange $faults 0 5]"

# spine
set handle [open $floorplan_report]
set text [read $handle]
close $handle
if {![regexp -line {^spine_min_um\s+([0-9.]+)} $text -> spine_min]} {
  error "$floorplan_report has no spine_min_um"
}
set spine_bottom [tcl::mathfunc::max {*}[lmap name $south_row {[dict get $boxes $name] yMax}]]
set spine_top [tcl::mathfunc::min {*}[lmap name $north_row {[dict get $boxes $name] yMin}]]
set spine [microns [expr {$spine_top - $spine_bottom}]]
verdict spine [expr {$spine >= $spine_min}] [format "%.3f um between the rows, derived minimum %.3f um" $spine $spine_min]

# pins
# a tensor pin sits on its partition's outer edge over the partition pin that its port buffer
# drives or is driven by, on the same layer
proc partition_pin {bterm} {
  set pending [list [$bterm getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isBlock]} {
        return $iterm
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[[$other getMTerm] getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return ""
}

set pin_faults {}
set west_faults {}
set layer_faults {}
set tensor 0
set west 0
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend pin_faults "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
    lappend layer_faults "$name on $layer"
  }
  if {[regexp {^tc([0-9])_} $name -> number]} {
    incr tensor
    set partition u_partition$number
    set north [expr {$partition in $north_row}]
    set iterm [partition_pin $bterm]
    if {$iterm eq "" || [[$iterm getInst] getName] ne $partition} {
      lappend pin_faults "$name does not reach $partition"
      continue
    }
    set inner [$iterm getBBox]
    set outline [dict get $boxes $partition]
    set on_edge [expr {$north ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    set facing [expr {$north ? [$inner yMax] == [$outline yMax] : [$inner yMin] == [$outline yMin]}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set under [expr {([$inner xMin] + [$inner xMax]) / 2}]
    if {!$on_edge || !$facing || $centre != $under || $layer ne $edge_pin_layer} {
      lappend pin_faults [format "%s at %.3f on %s, partition pin at %.3f" $name [microns $centre] $layer [microns $under]]
    }
  } else {
    incr west
    if {[$box xMin] != [$die xMin] || $layer ne $west_pin_layer} {
      lappend west_faults "$name on $layer at [microns [$box xMin]] [microns [$box yMin]]"
    }
  }
}
verdict tensor_pins [expr {$tensor > 0 && ![llength $pin_faults]}] \
  "$tensor tcN_* pins on the outer edges over their partition pins on $edge_pin_layer; faults: [lrange $pin_faults 0 3]"
verdict west_pins [expr {$west > 0 && ![llength $west_faults]}] \
  "$west vrf, APB, clock, reset and test pins on the west edge on $west_pin_layer; faults: [lrange $west_faults 0 3]"

# layers
# no signal wire above M7, and M8 and M9 hold supply straps only
set decoder [odb::dbWireDecoder]
set power_layers 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
        if {$supply} {
          set power_layers 1
        } else {
          lappend layer_faults "[$net getName] special wire on [[$shape getTechLayer] getName]"
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    if {[$layer getRoutingLevel] > $max_level} {
      lappend layer_faults "[$net getName] routed on [$layer getName]"
      break
    }
  }
}
if {!$power_layers} {
  lappend layer_faults "no supply straps above $max_layer"
}
verdict layers [expr {![llength $layer_faults]}] \
  "signals and pins up to $max_layer, supply straps alone above it; faults: [lrange $layer_faults 0 5]"

if {$failures} {
  puts "check_floorplan_top: $failures failed on $database"
  exit 1
}
puts "check_floorplan_top: all passed on $database"
