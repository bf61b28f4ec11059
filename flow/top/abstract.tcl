source flow/common.tcl
set view $::env(VIEW)
set stage $::env(ABSTRACT_SOURCE)
set clocking $::env(ABSTRACT_CLOCK)
set views $out/views
file mkdir $views

foreach lef [kit_lefs] {
  read_lef $lef
}

# abstract
if {$view eq "lef"} {
  read_db $out/$stage.odb
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  exit
}

foreach lib [kit_libs $view] {
  read_liberty $lib
}
if {[info exists partition]} {
  read_liberty $partition_views/${partition}_$view.lib
}
read_db $out/$stage.odb

# view constraints
# write_timing_model counts the input driver into every setup and hold arc, and the top has
# its own drivers there, so the functional SDC is read without set_driving_cell
set handle [open $sdc_func]
set lines [split [read $handle] \n]
close $handle
set view_sdc $views/$top.view.sdc
set handle [open $view_sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
close $handle
read_constraints $view_sdc

# parasitics
# a routed stage comes with its extracted SPEF, earlier stages are estimated from placement
set_layers
set spef $out/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# timing view
# once the partition has its clock tree the view carries its insertion delay, so that the top's
# tree can be balanced against it
if {$clocking eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$clocking ne "ideal"} {
  error "ABSTRACT_CLOCK is $clocking, not ideal or propagated"
}
set lib $views/${top}_$view.lib
write_timing_model -library_name ${top}_$view -cell_name $top $lib

# before the tree is built, write_timing_model still reports the unbuffered clock net as insertion
# delay (about 1.7 ns at 4_place), and under an ideal clock the top subtracts it from every output
# arc. The ideal view therefore takes zero insertion, as its arcs do.
if {$clocking eq "ideal"} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set pattern {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
  if {[regsub -all $pattern $text {\10.00000\20.00000} text] != 2} {
    error "$lib: expected one min and one max clock tree path"
  }
  set handle [open $lib w]
  puts -nonewline $handle $text
  close $handle
}
puts "abstract: $lib from $stage, $clocking clock"
