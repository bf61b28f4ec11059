source flow/common.tcl
load_kit
read_verilog $out/1_synth.v
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]

# scan flops
# SDFH has only QN, as the mapped DFFHQN has, so each flop keeps its connections and gains SE and SI
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> flop vt]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $flop]_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

# scan_out driver
# the RTL ties scan_out low: a buffer replaces that constant, and placement joins the chain's end to it
set port_net [[$block findBTerm $scan_output] getNet]
set dead {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lappend dead [$iterm getInst]
    $iterm disconnect
  }
}
set driver [odb::dbInst_create $block [$db findMaster [kit_cell BUFx2]] scan_out_driver]
[$driver findITerm Y] connect $port_net
while {[llength $dead]} {
  set cell [lindex $dead 0]
  set dead [lrange $dead 1 end]
  set inputs {}
  set used 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    } elseif {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  puts "scan: removed [$cell getName] ([[$cell getMaster] getName]), which drove scan_out"
  set outputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $cell
  foreach net $outputs {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach net $inputs {
    if {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
      lappend dead [[lindex [$net getITerms] 0] getInst]
    }
  }
}

# flops left without scan
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
set handle [open $out/reports/scan.txt w]
puts $handle "scan_flops $swapped"
puts $handle "plain_flops [llength $plain]"
foreach name $plain {
  puts $handle "plain $name"
}
close $handle
puts "scan: $swapped flops swapped, [llength $plain] left without scan"

write_verilog $out/1_scan.v
write_checkpoint 1_scan
