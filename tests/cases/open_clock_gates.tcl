#!/usr/bin/env tclsh
# deliberate test bug: the copy of the partition's netlist has the clock gates whose instances match
# the patterns (every gate by default) held open; the half-row gates are also the array's write
# enables, so holding them open breaks the function as well as the idle power

lassign $argv source copy
set patterns [expr {[llength $argv] > 2 ? [lrange $argv 2 end] : {*}}]
set handle [open $source]
set text [read $handle]
close $handle

set count 0
set start 0
while {[regexp -indices -start $start {\n\s*ICG\w+\s+(\S+)\s*\(} $text whole name]} {
  set start [lindex $whole 1]
  set instance [string trimleft [string range $text {*}$name] "\\"]
  set matched 0
  foreach pattern $patterns {
    if {[string match $pattern $instance]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  set end [string first ";" $text $start]
  set statement [string range $text $start $end]
  if {![regsub {\.ENA\s*\([^()]*\)} $statement ".ENA(1'b1)" held]} {
    error "$instance has no ENA connection"
  }
  set text [string replace $text $start $end $held]
  incr count
}
if {!$count} {
  error "no clock gate in $source matches $patterns"
}
puts "held $count clock gates open"

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
