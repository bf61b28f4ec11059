yosys -import
source flow/settings/asap7.tcl
source flow/settings/$::env(LEVEL).tcl
set out $::env(OUT)
file mkdir $out/reports

# kit cells
foreach lib [kit_libs ss] {
  read_liberty -lib $lib
}

# rtl
set slang_args [list --top $top -D SYNTHESIS]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# black boxes
# the slang frontend hands a black box its generate constants as parameters, which the module does not have
foreach module $blackboxes {
  set dump [tee -q -s result.string dump $top/t:$module]
  foreach {-> name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name $top/t:$module
  }
}

# generic synthesis
# abc runs once, after flop mapping, so that the reset and enable logic around the kit's plain flops is mapped with the rest
if {$flatten} {
  synth -top $top -flatten -noabc -run :fine
} else {
  synth -top $top -noabc -run :fine
}
synth -top $top -noabc -run fine:check
opt -purge

# register names
# register cells take the name of the wire they drive, so that equivalence matches them by name
splitnets
yosys rename -wire t:\$_*DFF*_

# flops
set seq_lib [lsearch -inline [kit_libs ss $primary_vt] *SEQ*]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell [kit_cell BUFx4 R]"
puts $handle "set_load 3.898"
close $handle
set abc_libs {}
foreach lib [kit_libs ss $logic_vts] {
  if {![string match *SEQ* $lib]} {
    lappend abc_libs -liberty $lib
  }
}
abc -D $abc_delay -constr $constr {*}$abc_libs {*}$dont_use_args
opt_clean -purge

# ties and buffers
setundef -zero
hilomap -singleton -hicell {*}[kit_cell TIEHIx1] H -locell {*}[kit_cell TIELOx1] L
insbuf -buf {*}[kit_cell BUFx2] A Y
opt_clean -purge
check -assert -noinit

# netlist
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# reports
set lib_args {}
foreach lib [kit_libs ss] {
  lappend lib_args -liberty $lib
}
tee -q -o $out/reports/synth_stat.txt stat {*}$lib_args -top $top
set stat [tee -q -s result.string stat {*}$lib_args]
regexp {Chip area for (?:top )?module '\\?[^']+':\s+([0-9.]+)} $stat -> area
set kit_cells [list $top/t:*]
foreach module $blackboxes {
  lappend kit_cells $top/t:$module %d
}
set cells [tee -q -s result.string select -count {*}$kit_cells]
regexp {(\d+) objects} $cells -> cells
set flops [tee -q -s result.string select -count $top/t:DFF* $top/t:SDF*]
regexp {(\d+) objects} $flops -> flops
set gates [tee -q -s result.string select -count $top/t:ICG*]
regexp {(\d+) objects} $gates -> gates
set handle [open $out/reports/synth_summary.txt w]
puts $handle "cells $cells"
puts $handle "flops $flops"
puts $handle "clock_gates $gates"
puts $handle "area_um2 $area"
foreach vt $vt_tags {
  set count [tee -q -s result.string select -count $top/t:*_ASAP7_75t_$vt]
  regexp {(\d+) objects} $count -> count
  puts $handle "vt_[dict get $vt_names $vt] $count [format %.1f [expr {100.0 * $count / $cells}]]%"
}
close $handle
