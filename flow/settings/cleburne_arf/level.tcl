set top cleburne_arf
set sdc_func constraints/cleburne_arf.func.sdc
set sdc_shift constraints/cleburne_arf.shift.sdc

# threads
# the top runs at a fixed count, beside the partition's 8-thread runs or the checks, on the 15 cores
set threads 8

# partition views
# the partition is linked from its abstract, so every OpenROAD session of the top reads that LEF
# after the kit's
set partition arf_partition
set partition_views build/arf_partition/views
# a scratch run may name the views of an earlier partition build
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
if {[llength [info procs kit_lefs]] && ![llength [info procs kit_cell_lefs]]} {
  rename kit_lefs kit_cell_lefs
  proc kit_lefs {{vts ""}} {
    return [concat [kit_cell_lefs $vts] [list $::partition_views/$::partition.lef]]
  }
}
