source flow/common.tcl
load_kit
read_db $out/1_scan.odb
read_constraints $sdc_func

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# core size
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set site_width 0.054
set row_height 0.27
set core_area [expr {$cell_area * $growth / $utilization}]
set core_width [expr {$site_width * ceil(sqrt($core_area / $aspect) / $site_width)}]
set core_height [expr {$row_height * ceil($core_area / $core_width / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_tcl

set handle [open $out/reports/floorplan.txt w]
puts $handle [format "scan_cell_area_um2 %.1f" $cell_area]
puts $handle [format "core_um %.3f %.3f" $core_width $core_height]
puts $handle [format "die_um %.3f %.3f" $die_width $die_height]
close $handle
puts [format "floorplan: cells %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

# taps
set ::env(TAP_CELL_NAME) [kit_cell TAPCELL]
set ::env(MACRO_ROWS_HALO_X) 0
set ::env(MACRO_ROWS_HALO_Y) 0
source $tapcell_tcl

# pins
# each pin goes to the free track nearest its place in the pin order, keeping one empty track between pins
set layer [$tech findLayer $pin_layer]
set track_grid [$block findTrackGrid $layer]
set track_xs [$track_grid getGridX]
set core_west [expr {round($core_margin * $dbu)}]
set core_east [expr {round(($core_margin + $core_width) * $dbu)}]
set first_track [lsearch -sorted -integer -bisect $track_xs $core_west]
incr first_track
set last_track [lsearch -sorted -integer -bisect $track_xs $core_east]
set placed {}
set handle [open $pin_order]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line side position name
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin order names $name, which the netlist does not have"
  }
  set wanted [expr {$first_track + round($position * ($last_track - $first_track))}]
  set track ""
  for {set step 0} {$step <= $last_track - $first_track} {incr step} {
    foreach candidate [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
      if {$candidate < $first_track || $candidate > $last_track} {
        continue
      }
      if {![dict exists $placed $side,$candidate] && ![dict exists $placed $side,[expr {$candidate - 1}]] \
          && ![dict exists $placed $side,[expr {$candidate + 1}]]} {
        set track $candidate
        break
      }
    }
    if {$track ne ""} {
      break
    }
  }
  if {$track eq ""} {
    error "no free $pin_layer track on the $side edge for $name"
  }
  dict set placed $side,$track $name
  set x [expr {[lindex $track_xs $track] / double($dbu)}]
  set y [expr {$side eq "north" ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
}
close $handle

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins missing from $pin_order: $unplaced"
}

write_checkpoint 2_floorplan
