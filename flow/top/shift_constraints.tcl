# shift constraints for the flow's own shift-mode sessions (shift.tcl, eco_shift.tcl)
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which leaves every
# register behind a gate without a clock (sign-off times them). In run top_route_3 the shift
# session therefore neither saw nor repaired the stitches from gated registers, and sign-off found
# hold misses of up to 139 ps there; the port delays also counted from a mean arrival without those
# registers. So these sessions read the shift constraints with scan_en's case analysis moved from
# the port to the scan flops' SE pins: every flop still takes its scan input, and the gates pass
# the clock. The flops' D inputs stay timed, as sign-off times them in shift mode: run top_route_4,
# whose shift session took them out, missed hold there on every APB input (presetn -197 ps at SS).
set handle [open $sdc_shift]
set sdc_lines [split [read $handle] \n]
close $handle
set port_case "set_case_analysis 1 \[get_ports $scan_enable\]"
set found [lsearch -all -regexp $sdc_lines "^\\s*[string map {[ \\[ ] \\]} $port_case]\\s*$"]
if {[llength $found] != 1} {
  error "$sdc_shift: [llength $found] lines hold $scan_enable at the port, not one"
}
set held "set_case_analysis 1 \[get_pins -of_objects \[get_cells -filter {ref_name =~ $scan_flop_pattern} *\] -filter {name == SE}\]"
set sdc_lines [lreplace $sdc_lines $found $found $held]
# the APB hold gate's enable takes psel. With the gates' test enable free in this session, psel held
# low stops that gate's clock in OpenSTA, and the registers behind it would go untimed, where sign-off
# clocks them through the test enable. So this session leaves psel and penable free and times
# their paths as well, which sign-off does not.
set apb_case "set_case_analysis 0 \[get_ports {psel penable}\]"
set found [lsearch -all -exact $sdc_lines $apb_case]
if {[llength $found] != 1} {
  error "$sdc_shift: [llength $found] lines hold psel and penable, not one"
}
set sdc_lines [lreplace $sdc_lines $found $found]
set session_sdc $out/reports/shift_session.sdc
set handle [open $session_sdc w]
puts $handle [join $sdc_lines \n]
close $handle
read_constraints $session_sdc
set se_pins [get_pins -of_objects [get_cells -filter "ref_name =~ $scan_flop_pattern" *] -filter "name == SE"]
if {[llength $se_pins] < 1000} {
  error "scan_en held at [llength $se_pins] scan flops only"
}
# with scan_en free at the gates, OpenSTA checks it against the clock there; in shift it is held
# high for the whole test, so those checks do not apply
set gate_se_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*" *] -filter "direction == input && name == SE"]
if {![llength $gate_se_pins]} {
  error "no clock gate test enable found"
}
set_false_path -to $gate_se_pins
