# escaped names are stored with their backslash and without the space that ends them, so that an
# escaped "\a[3]" and bit 3 of bus "a" stay apart

# output pins of the kit's cells; every other pin of a cell is an input
set kit_outputs {Y QN Q GCLK CON SN H L}

# module_ports(M) {name direction}..., module_cells(M) {instance cell}...
# pins(M,instance) {pin net}..., drivers(M,net) {instance pin}, loads(M,net) {instance pin}...
array set module_ports {}
array set module_cells {}
array set pins {}
array set drivers {}
array set loads {}

proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    return [lindex [split $text " "] 0]
  }
  return [string map {" " ""} $text]
}

proc read_netlist {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {//[^\n]*} $text "" text
  regsub -all {/\*[^*]*\*+(?:[^/*][^*]*\*+)*/} $text "" text
  regsub -all {\(\*[^*]*\*\)} $text "" text

  foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    set statements [split $chunk ";"]
    if {![regexp {module\s+(\S+?)\s*[(;]} [lindex $statements 0] -> module]} {
      continue
    }
    set ::module_ports($module) {}
    set ::module_cells($module) {}
    foreach statement [lrange $statements 1 end] {
      set statement [string trim $statement]
      if {$statement eq ""} {
        continue
      }

      # declarations
      if {[regexp {^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> direction high low names]} {
        foreach name [split $names ","] {
          set name [net_name $name]
          if {$high eq ""} {
            lappend ::module_ports($module) $name $direction
          } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
              lappend ::module_ports($module) "$name\[$bit\]" $direction
            }
          }
        }
        continue
      }
      if {[regexp {^(wire|reg|supply0|supply1|tri)\s} $statement]} {
        continue
      }

      # assignments act as buffers
      if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> target source]} {
        set ::drivers($module,[net_name $target]) [list {} [net_name $source]]
        continue
      }

      # instances
      if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell instance connections]} {
        error "$file: cannot read the statement \"[string range $statement 0 80]\" in module $module"
      }
      set instance [net_name $instance]
      lappend ::module_cells($module) $instance $cell
      set list {}
      foreach {whole pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
        lappend list $pin [net_name $net]
      }
      set ::pins($module,$instance) $list
    }
  }
}

# drivers and loads, once every module is read, since a module's ports give its instances' directions
proc connect_netlist {} {
  foreach key [array names ::module_cells] {
    set module $key
    foreach {instance cell} $::module_cells($module) {
      set ports [expr {[info exists ::module_ports($cell)] ? $::module_ports($cell) : {}}]
      foreach {pin net} $::pins($module,$instance) {
        if {$net eq "" || [string index $net 0] eq "\{"} {
          continue
        }
        if {[llength $ports]} {
          set output [expr {[dict exists $ports $pin] && [dict get $ports $pin] eq "output"}]
        } else {
          set output [expr {$pin in $::kit_outputs}]
        }
        if {$output} {
          set ::drivers($module,$net) [list $instance $pin]
        } else {
          lappend ::loads($module,$net) [list $instance $pin]
        }
      }
    }
  }
}

proc cell_of {module instance} {
  return [dict get $::module_cells($module) $instance]
}

proc pin_net {module instance pin} {
  set list $::pins($module,$instance)
  if {![dict exists $list $pin]} {
    return ""
  }
  return [dict get $list $pin]
}

proc is_input_port {module net} {
  set ports $::module_ports($module)
  return [expr {[dict exists $ports $net] && [dict get $ports $net] eq "input"}]
}
