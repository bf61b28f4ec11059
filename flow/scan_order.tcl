# index of the item nearest a point; each item starts with its x and y
proc nearest {items x y} {
  set best 0
  set distance inf
  set index 0
  foreach item $items {
    set here [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $index
    }
    incr index
  }
  return $best
}

# items in nearest-neighbour order from a point, with the item at index last kept for the end
proc walk {items x y {last -1}} {
  set final {}
  if {$last >= 0} {
    set final [list [lindex $items $last]]
    set items [lreplace $items $last $last]
  }
  set order {}
  while {[llength $items]} {
    set index [nearest $items $x $y]
    set item [lindex $items $index]
    lassign $item x y
    lappend order $item
    set items [lreplace $items $index $index]
  }
  return [concat $order $final]
}

# the clock gate that a clock net hangs under, or clk for the free-running tree
proc gate_above {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return clk
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc pin_center {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# one chain from scan_in to scan_out, gate by gate, leaf by leaf and flop by flop, each in
# nearest-neighbour order; the last gate, leaf and flop are those nearest scan_out
proc restitch_scan_chain {scan_input scan_output report} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend leaves [[$inst findITerm CLK] getNet] [list {*}[$inst getLocation] $inst]
    }
  }
  set gates {}
  dict for {leaf places} $leaves {
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    dict lappend gates [gate_above $leaf] [list $x $y $places]
  }
  lassign [pin_center $block $scan_input] x y
  lassign [pin_center $block $scan_output] end_x end_y
  set domains {}
  set closest inf
  dict for {gate entries} $gates {
    set x_sum [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]]
    set y_sum [tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]]
    lappend domains [list [expr {$x_sum / [llength $entries]}] [expr {$y_sum / [llength $entries]}] $gate]
    set entry [lindex $entries [nearest $entries $end_x $end_y]]
    set distance [expr {abs([lindex $entry 0] - $end_x) + abs([lindex $entry 1] - $end_y)}]
    if {$distance < $closest} {
      set closest $distance
      set last_gate $gate
    }
  }

  set order {}
  foreach domain [walk $domains $x $y [lsearch -index 2 $domains $last_gate]] {
    set closing [expr {[lindex $domain 2] eq $last_gate}]
    set entries [dict get $gates [lindex $domain 2]]
    set entries [walk $entries $x $y [expr {$closing ? [nearest $entries $end_x $end_y] : -1}]]
    set count 0
    foreach entry $entries {
      incr count
      set places [lindex $entry 2]
      set last [expr {$closing && $count == [llength $entries] ? [nearest $places $end_x $end_y] : -1}]
      foreach place [walk $places $x $y $last] {
        lassign $place x y inst
        lappend order $inst
      }
    }
  }

  # stitches
  set previous [[$block findBTerm $scan_input] getNet]
  set released {}
  set handle [open $report w]
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    lappend released [[$scan_in getNet] getName]
    $scan_in disconnect
    $scan_in connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_order_[$inst getId]]
    }
    set previous [$output getNet]
    puts $handle [$inst getName]
  }
  close $handle
  set chain_end [[$block findInst scan_out_driver] findITerm A]
  lappend released [[$chain_end getNet] getName]
  $chain_end disconnect
  $chain_end connect $previous

  # stitch nets left with no load
  foreach name $released {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getIoType] ne "OUTPUT"}}]
    if {[tcl::mathop::+ 0 {*}$loads] == 0} {
      foreach iterm [$net getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  return [llength $order]
}
