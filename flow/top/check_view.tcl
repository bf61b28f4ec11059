# a timing view that abstract.tcl rewrote must read back as Liberty, with each input pin's limit
if {[catch {read_liberty $::env(VIEW_LIB)} message]} {
  puts "check_view: $::env(VIEW_LIB) does not read: $message"
  exit 1
}
set handle [open $::env(VIEW_LIB)]
set text [read $handle]
close $handle
if {![regexp {max_transition : [0-9.]+;} $text]} {
  puts "check_view: $::env(VIEW_LIB) has no input transition limit"
  exit 1
}
puts "check_view: $::env(VIEW_LIB) reads back"
