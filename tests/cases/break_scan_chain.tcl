#!/usr/bin/env tclsh
# deliberate test bug: the copy of the netlist has the scan input of its middle scan flop left open

lassign $argv source copy
set handle [open $source]
set text [read $handle]
close $handle

set flops [regexp -all -indices -inline {\n\s*SDFH\w+\s+\S+\s*\(} $text]
if {![llength $flops]} {
  error "$source has no scan flop"
}
set start [lindex $flops [expr {[llength $flops] / 2}] 0]
set end [string first ";" $text $start]
set statement [string range $text $start $end]
if {![regsub {\.SI\s*\([^()]*\)} $statement ".SI()" broken]} {
  error "the scan flop at offset $start has no SI connection"
}
regexp {SDFH\w+\s+(\S+)} $statement -> name
puts "opened the scan input of $name"

set handle [open $copy w]
puts -nonewline $handle [string replace $text $start $end $broken]
close $handle
