# the macro's constraints of one mode, written out whole: the port budgets that the sign-off helper
# counts from the mean clock arrival are resolved to their reference registers on the final layout
# at TT, and nothing is left to source
source flow/common.tcl
set mode $::env(HANDOFF_MODE)
foreach lef [kit_lefs] {
  read_lef $lef
}
foreach lib [kit_libs tt] {
  read_liberty $lib
}
read_liberty $partition_views/${partition}_tt.lib
read_db $out/6_final.odb
set_layers
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "handoff: $::env(HANDOFF_SDC), mode $mode, resolved at TT on $out/6_final.odb"
