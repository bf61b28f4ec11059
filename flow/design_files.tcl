#!/usr/bin/env tclsh

set level [lindex $argv 0]
set design designs/$level.json
if {[file exists $design]} {
  set handle [open $design]
  set text [read $handle]
  close $handle
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list]} {
    error "$design has no files list"
  }
  puts [join [regexp -all -inline {[^"\s,]+} $list] " "]
} else {
  source flow/settings/$level.tcl
  puts [join $rtl_fallback " "]
}
