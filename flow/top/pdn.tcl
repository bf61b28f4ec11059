source flow/common.tcl
load_kit
read_db $out/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# standard-cell grid
# M1 and M2 rails join M5 and M6 straps as in a partition. M7 runs over the whole macro and joins
# those straps and the partitions' M6 pins, and M8 and M9 bring the supply down from the bumps.
# M5 straps reach the die's edge, so that the outermost rails keep their vias.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M3 {*}$strap_m3 -starts_with POWER -extend_to_boundary
# one M4 pair along each edge strip: the second pair lies one pitch above the first
set m4_south [expr {$core_y0 + $strip_m4_inset}]
set m4_north [expr {$core_y1 - $strip_m4_inset - 2 * [dict get $strap_m4 -width] - [dict get $strap_m4 -spacing]}]
add_pdn_stripe -grid core -layer M4 {*}$strap_m4 -pitch [expr {$m4_north - $m4_south}] \
  -offset [expr {$m4_south - $core_y0}] -starts_with POWER
add_pdn_stripe -grid core -layer M5 {*}$strap_m5 -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M6 {*}$strap_m6 -starts_with POWER
add_pdn_stripe -grid core -layer M7 {*}$strap_m7 -starts_with POWER
add_pdn_stripe -grid core -layer M8 {*}$strap_m8 -starts_with POWER
add_pdn_stripe -grid core -layer M9 {*}$strap_m9 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M4}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# partitions
# the grid keeps out of the halo that the floorplan left around each partition, half a channel wide
set west_box [[$block findInst [lindex $north_row 0]] getBBox]
set east_box [[$block findInst [lindex $north_row 1]] getBBox]
set halo_x [expr {([$east_box xMin] - [$west_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
define_pdn_grid -name partitions -voltage_domains Core -macro -cells $partition \
  -halo [list $halo_x $pdn_halo_y $halo_x $pdn_halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
pdngen

proc outer_pin {iterm} {
  return [expr {[[$iterm getInst] isBlock] && [string match tc_* [[$iterm getMTerm] getName]]}]
}

# edge strips
# every M5 track above a partition's outer edge carries a tensor pin's wire from the partition pin
# to the macro pin, so the strips keep M5 straps only over the channels and the west region. The
# strip rows there are fed by M3 straps up to the M4 pair along each strip, which the M5 straps
# at both ends of each partition feed. Elsewhere the M3 straps join the rails as the M5 straps
# do, and pdngen joins those in the spine to an M4 pair of their own.

# the grid's shapes once, each with its centre, bucketed by x
set bucket_width 2000
set grid_shapes {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set kind [[$via getBottomLayer] getName]
      } else {
        set kind [[$box getTechLayer] getName]
      }
      dict lappend grid_shapes [expr {$x / $bucket_width}] [list $box $x $y [$box isVia] $kind]
    }
  }
}
set destroyed {}

# the straps of a layer, without the patches of its via stacks
proc grid_boxes {layer width} {
  set width [expr {round($width * $::dbu)}]
  set boxes {}
  dict for {key shapes} $::grid_shapes {
    foreach shape $shapes {
      lassign $shape box x y via kind
      if {!$via && $kind eq $layer && min([$box getDX], [$box getDY]) == $width && ![dict exists $::destroyed $box]} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# a wire of the grid goes with every via and patch whose centre lies on it, except the M1 to M2
# vias that join the rails
proc remove_grid_box {box} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set removed 0
  for {set key [expr {$x0 / $::bucket_width}]} {$key <= $x1 / $::bucket_width} {incr key} {
    if {![dict exists $::grid_shapes $key]} {
      continue
    }
    foreach shape [dict get $::grid_shapes $key] {
      lassign $shape other x y via kind
      if {$other eq $box || [dict exists $::destroyed $other] || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        continue
      }
      set patch [expr {!$via && [$other getDX] <= [$box getDX] && [$other getDY] <= [$box getDY] && $kind ne "M2" && $kind ne "M1"}]
      if {$patch || ($via && $kind ne "M1")} {
        dict set ::destroyed $other 1
        odb::dbSBox_destroy $other
        incr removed
      }
    }
  }
  dict set ::destroyed $box 1
  odb::dbSBox_destroy $box
  return $removed
}

set south_top [expr {([[[$block findInst [lindex $south_row 0]] getBBox] yMin] / double($dbu)) - $halo_y + $strip_slack}]
set north_bottom [expr {([[[$block findInst [lindex $north_row 0]] getBBox] yMax] / double($dbu)) + $halo_y - $strip_slack}]
proc in_strip {box} {
  set y0 [expr {[$box yMin] / double($::dbu)}]
  set y1 [expr {[$box yMax] / double($::dbu)}]
  return [expr {$y1 <= $::south_top || $y0 >= $::north_bottom}]
}

# the span of each partition's tensor pins along the edge
set spans {}
foreach name $north_row {
  set box [[$block findInst $name] getBBox]
  set low {}
  set high {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[outer_pin $iterm]} {
      set pin [$iterm getBBox]
      set low [expr {$low eq "" ? [$pin xMin] : min($low, [$pin xMin])}]
      set high [expr {$high eq "" ? [$pin xMax] : max($high, [$pin xMax])}]
    }
  }
  lappend spans [list [expr {$low / double($dbu) - $strip_pin_clearance}] [expr {$high / double($dbu) + $strip_pin_clearance}]]
}

set m5_removed 0
set vias_removed 0
foreach box [grid_boxes M5 [dict get $strap_m5 -width]] {
  if {![in_strip $box]} {
    continue
  }
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  foreach span $spans {
    if {$x1 > [lindex $span 0] && $x0 < [lindex $span 1]} {
      incr vias_removed [remove_grid_box $box]
      incr m5_removed
      break
    }
  }
}

# pdngen makes a terminal of every shape that reaches the die's edge. The M3 straps are no terminals
# of the macro, and a terminal whose strap was taken out goes with it,
# so each supply's terminal is made again from the shapes that stay.
set wires {}
dict for {key shapes} $grid_shapes {
  foreach shape $shapes {
    lassign $shape box x y via kind
    if {!$via && ![dict exists $destroyed $box]} {
      dict lappend wires $kind [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set pins_dropped 0
foreach name {VDD VSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      set kept {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set on_wire 0
        if {[$layer getName] ne "M3" && [dict exists $wires [$layer getName]]} {
          foreach wire [dict get $wires [$layer getName]] {
            lassign $wire x0 y0 x1 y1
            if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
              set on_wire 1
              break
            }
          }
        }
        if {$on_wire} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr pins_dropped
        }
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
      }
      $bpin setPlacementStatus $status
    }
  }
}

# each strip's M4 pair must meet an M5 strap on both sides of every partition
set feeds {}
foreach box [grid_boxes M5 [dict get $strap_m5 -width]] {
  if {[$box yMin] / double($dbu) < $south_top || [$box yMax] / double($dbu) > $north_bottom} {
    lappend feeds [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
foreach span $spans name $north_row {
  set west 0
  set east 0
  foreach x $feeds {
    if {$x < [lindex $span 0]} {
      incr west
    } elseif {$x > [lindex $span 1]} {
      incr east
    }
  }
  if {!$west || !$east} {
    error "the strip M4 above $name has no M5 strap on one side ($west west, $east east)"
  }
}
puts [format "pdn: %d M5 strap pieces taken out of the strips above the tensor pins, with %d vias, %d terminal shapes" \
  $m5_removed $vias_removed $pins_dropped]

# strip feeds
# fed only beside each partition, the strip's M4 pair dropped 2.68% of the supply midway between
# two channels, against about 1.7% beside them and 0.5% in the west region, where M5 straps cross
# the strip (run top_route_3). The tensor pins stand every third M5 track, so the track next to
# a pin is free: every few pins a minimum-width M5 strap there joins the strip's M6 pair, which
# M7 feeds every 10.8 um, down to its M4 pair, with single-cut vias at the kit's default via sizes
# spaced wider than the cut spacing rule.
set tech [[ord::get_db] getTech]
set m5_layer [$tech findLayer M5]
set feed_width [expr {round($strip_feed_width * $dbu)}]
set m5_pitch [$m5_layer getPitch]
set feed_cut_pitch_v4 [expr {round([dict get $strip_feed_cut_pitch V4] * $dbu)}]
set feed_cut_pitch_v5 [expr {round([dict get $strip_feed_cut_pitch V5] * $dbu)}]
set via45 [$tech findVia VIA45]
set via56 [$tech findVia VIA56]
if {$via45 eq "NULL" || $via56 eq "NULL"} {
  error "the kit's VIA45 or VIA56 is missing"
}
# the strip's straps of a net on a layer, by the y range of their shapes
proc strip_strap {net layer width north} {
  set found {}
  foreach box [grid_boxes $layer $width] {
    if {[in_strip $box] && [[[$box getSWire] getNet] getName] eq $net
        && (([$box yMin] / double($::dbu) >= $::north_bottom) == $north)} {
      lappend found [list [$box yMin] [$box yMax]]
    }
  }
  if {[llength $found] != 1} {
    error "[expr {$north ? "north" : "south"}] strip: [llength $found] $layer straps of $net, not one"
  }
  return [lindex $found 0]
}
# cut centres along y, at the pitch, as many as fit with the via's enclosure inside the strap
proc cut_centres {range pitch enclosure} {
  lassign $range y0 y1
  set middle [expr {($y0 + $y1) / 2}]
  set count [expr {int((($y1 - $y0) / 2.0 - $enclosure) / $pitch)}]
  set centres {}
  for {set k -$count} {$k <= $count} {incr k} {
    lappend centres [expr {$middle + $k * $pitch}]
  }
  return $centres
}
set feed_count 0
set feed_cuts 0
foreach north {1 0} row [list $north_row $south_row] {
  set m4 {}
  set m6 {}
  foreach net {VDD VSS} {
    dict set m4 $net [strip_strap $net M4 [dict get $strap_m4 -width] $north]
    dict set m6 $net [strip_strap $net M6 [dict get $strap_m6 -width] $north]
  }
  foreach name $row {
    set pins {}
    foreach iterm [[$block findInst $name] getITerms] {
      if {[outer_pin $iterm]} {
        set pin [$iterm getBBox]
        lappend pins [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
    }
    set pins [lsort -integer $pins]
    set net VDD
    set gap 0
    foreach x $pins next [lrange $pins 1 end] {
      if {$next eq "" || [incr gap] < $strip_feed_every} {
        continue
      }
      # the first track past the pin must be free, and the next pin at least two tracks further
      if {$next - $x < 3 * $m5_pitch} {
        continue
      }
      set gap 0
      set strap_x [expr {$x + $m5_pitch}]
      lassign [dict get $m4 $net] a0 a1
      lassign [dict get $m6 $net] b0 b1
      set swire [lindex [[$block findNet $net] getSWires] 0]
      odb::dbSBox_create $swire $m5_layer [expr {$strap_x - $feed_width / 2}] [expr {min($a0, $b0)}] \
        [expr {$strap_x + $feed_width / 2}] [expr {max($a1, $b1)}] STRIPE
      foreach y [cut_centres [list $a0 $a1] $feed_cut_pitch_v4 [expr {round(0.023 * $dbu)}]] {
        odb::dbSBox_create $swire $via45 $strap_x $y STRIPE
        incr feed_cuts
      }
      foreach y [cut_centres [list $b0 $b1] $feed_cut_pitch_v5 [expr {round(0.027 * $dbu)}]] {
        odb::dbSBox_create $swire $via56 $strap_x $y STRIPE
        incr feed_cuts
      }
      incr feed_count
      set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    }
  }
}
puts [format "pdn: %d M5 feed straps with %d cuts across the strips" $feed_count $feed_cuts]

check_supplies
write_checkpoint 3_pdn
