#!/usr/bin/env tclsh
source [file join [file dirname [info script]] netlist_graph.tcl]

set top [lindex $argv 0]
foreach file [lrange $argv 1 end] {
  read_netlist $file
}
if {![info exists module_ports($top)]} {
  puts "scan_trace: module $top is in none of [lrange $argv 1 end]"
  exit 1
}
connect_netlist

# walks back from a net to an input port of the module, and returns {port flops inversions}
proc walk {module net} {
  set flops 0
  set inversions 0
  set steps 0
  while {![is_input_port $module $net]} {
    if {[incr steps] > 1000000} {
      error "$module: the chain loops at $net"
    }
    if {[regexp {^[0-9]+'[bh][01]$} $net]} {
      error "$module: the chain is tied to $net"
    }
    if {![info exists ::drivers($module,$net)]} {
      error "$module: nothing drives $net"
    }
    lassign $::drivers($module,$net) instance pin
    if {$instance eq ""} {
      set net $pin
      continue
    }
    set cell [cell_of $module $instance]
    if {[info exists ::module_cells($cell)]} {
      lassign [walk $cell $pin] port inner_flops inner_inversions
      incr flops $inner_flops
      incr inversions $inner_inversions
      set net [pin_net $module $instance $port]
    } elseif {[string match SDF* $cell] && $pin eq "QN"} {
      incr flops
      incr inversions
      set net [pin_net $module $instance SI]
    } elseif {[string match INV* $cell]} {
      incr inversions
      set net [pin_net $module $instance A]
    } elseif {[string match BUF* $cell] || [string match HB* $cell]} {
      set net [pin_net $module $instance A]
    } else {
      error "$module: the chain passes $cell $instance at pin $pin"
    }
    if {$net eq ""} {
      error "$module: pin of $instance left open on the chain"
    }
  }
  return [list $net $flops $inversions]
}

set status 0
foreach {port direction} $module_ports($top) {
  if {$direction ne "output" || ![string match scan_out* $port]} {
    continue
  }
  if {[catch {walk $top $port} result]} {
    puts "chain $port broken: $result"
    set status 1
  } else {
    lassign $result start flops inversions
    puts "chain $port from $start flops $flops inversions $inversions"
  }
}
exit $status
