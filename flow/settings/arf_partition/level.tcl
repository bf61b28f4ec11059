set top arf_partition
set sdc_func constraints/arf_partition.func.sdc
set sdc_shift constraints/arf_partition.shift.sdc
