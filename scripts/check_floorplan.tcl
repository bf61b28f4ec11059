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

proc level {layer} {
  return [$layer getRoutingLevel]
}

# utilization
# the core is sized so that the scan netlist, grown by the expected factor, fills the target share,
# and at placement the cells lie between that starting share and the target itself
set handle [open $floorplan_report]
regexp {scan_cell_area_um2\s+([0-9.]+)} [read $handle] -> scan_area
close $handle
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set projected [expr {$scan_area * $growth / $core_area}]
set placed [expr {$placed_area / $core_area}]
set start [expr {$utilization / $growth}]
verdict sizing [expr {abs($projected - $utilization) <= 0.01}] \
  [format "scan area %.1f um2 x %.2f over core %.1f um2 = %.3f, target %.2f +- 0.01" $scan_area $growth $core_area $projected $utilization]
verdict placed [expr {$placed >= $start - 0.03 && $placed <= $utilization}] \
  [format "placed cells %.1f um2 = %.3f of the core, allowed %.3f to %.2f" $placed_area $placed [expr {$start - 0.03}] $utilization]

# keep-outs
# the ring between core and die is kept free of cells for pin access and the top's channel
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict keepout [expr {![llength $outside]}] "[llength $outside] cells outside the core [lrange $outside 0 3]"

# pins
set sides {}
set order {}
set handle [open $pin_order]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line side position name
  dict set sides $name $side
  dict lappend order $side [list $position $name]
}
close $handle

set misplaced {}
set layer_faults {}
set pin_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$layer getName] ne $pin_layer} {
    lappend layer_faults "$name on [$layer getName]"
  }
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side east
  }
  set rule [expr {[string match tc_* $name] ? "north" : "south"}]
  if {$side ne $rule || ![dict exists $sides $name] || [dict get $sides $name] ne $side} {
    lappend misplaced "$name on $side"
  }
  dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
verdict pin_sides [expr {![llength $misplaced]}] \
  "tc_* on the outer (north) edge, all others on the inner (south) edge, as in [file tail $pin_order]; faults: [lrange $misplaced 0 5]"

set disorder {}
dict for {side entries} $order {
  set last -1
  foreach entry [lsort -real -index 0 $entries] {
    set name [lindex $entry 1]
    if {![dict exists $pin_x $name]} {
      lappend disorder "$name missing"
      continue
    }
    set x [dict get $pin_x $name]
    if {$x <= $last} {
      lappend disorder $name
    }
    set last $x
  }
}
verdict pin_order [expr {![llength $disorder]}] "pins west to east in the order of the pin order file; faults: [lrange $disorder 0 5]"

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_offset [expr {abs([dict get $pin_x clk] - $middle) / $dbu}]
verdict clock_pin [expr {$clock_offset <= 0.5 && [dict get $sides clk] eq "south"}] \
  [format "clk %.3f um from the middle of the inner edge, allowed 0.5" $clock_offset]

# layers
set max_level [level [$tech findLayer $max_layer]]
set min_level [level [$tech findLayer $min_layer]]
lassign [split $signal_layers -] low high
if {[level [$tech findLayer $low]] < $min_level || [level [$tech findLayer $high]] > $max_level} {
  lappend layer_faults "flow routes signals on $signal_layers"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[level $layer] > $max_level} {
        lappend layer_faults "[$net getName] strap on [$layer getName]"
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
    if {[level $layer] > $max_level} {
      lappend layer_faults "[$net getName] routed on [$layer getName]"
      break
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  set on_top 0
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $max_layer} {
          set on_top 1
        }
      }
    }
  }
  if {!$on_top} {
    lappend layer_faults "$supply has no pin on $max_layer"
  }
}
verdict layers [expr {![llength $layer_faults]}] \
  "pins on $pin_layer, nothing above $max_layer, supply pins on $max_layer; faults: [lrange $layer_faults 0 5]"

# scan chain
# the chain is followed from scan_in through buffers and inverters that repair may have added
proc buffer_like {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc chain_loads {net} {
  set found {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[buffer_like $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    dict set flops [$inst getName] $master
  }
}
set chain_faults {}
set visited {}
set net [[$block findBTerm $scan_input] getNet]
set ended 0
while {!$ended} {
  set loads [chain_loads $net]
  set next [lsearch -all -inline -index 0 $loads flop]
  set ports [lsearch -all -inline -index 0 $loads port]
  if {[llength $next] == 1} {
    set inst [lindex $next 0 1]
    set last [$inst getName]
    if {[dict exists $visited [$inst getName]]} {
      lappend chain_faults "loop at [$inst getName]"
      break
    }
    dict set visited [$inst getName] 1
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "[$inst getName] has no output"
      break
    }
  } elseif {![llength $next] && [lsearch -index 1 $ports $scan_output] >= 0} {
    set ended 1
  } else {
    lappend chain_faults "chain forks or stops after [dict size $visited] flops"
    break
  }
}
foreach pattern $scan_first_stages {
  if {$ended && [string match $pattern $last]} {
    lappend chain_faults "chain ends on the synchronizer stage $last"
  }
}
set missing {}
dict for {name master} $flops {
  set listed 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {!$listed && ![dict exists $visited $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  lappend chain_faults "[llength $missing] flops off the chain, first [lrange $missing 0 2]"
}
verdict scan_chain [expr {$ended && ![llength $chain_faults]}] \
  "$scan_input to $scan_output through [dict size $visited] of [dict size $flops] flops; faults: $chain_faults"

if {$failures} {
  puts "check_floorplan: $failures failed on $database"
  exit 1
}
puts "check_floorplan: all passed on $database"
