# the signal pin order of a level along each edge of its die, read from the final database: one line a
# pin with its edge, its place along that edge (west to east, or south to north), its layer and
# its centre in um
source flow/common.tcl
foreach lef [kit_lefs] {
  read_lef $lef
}
read_db $out/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set distances [list \
        north [expr {[$die yMax] / double($dbu) - $y}] south [expr {$y - [$die yMin] / double($dbu)}] \
        west [expr {$x - [$die xMin] / double($dbu)}] east [expr {[$die xMax] / double($dbu) - $x}]]
      set edge ""
      set nearest 1e9
      foreach {side distance} $distances {
        if {$distance < $nearest} {
          set edge $side
          set nearest $distance
        }
      }
      set along [expr {$edge in {north south} ? $x : $y}]
      lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}
set handle [open $::env(HANDOFF_PINS) w]
puts $handle "# [$block getName]: edge, index along the edge, pin, layer, x um, y um (written by flow/handoff/pin_order.tcl from $out/6_final.odb)"
foreach edge {north south west east} {
  set index 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row side along name layer x y
    puts $handle [format "%s %d %s %s %.3f %.3f" $edge $index $name $layer $x $y]
    incr index
  }
}
close $handle
puts "handoff: [llength $rows] pin shapes of [$block getName] in $::env(HANDOFF_PINS)"
