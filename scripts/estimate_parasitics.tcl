source flow/settings/asap7.tcl
source flow/settings/$::env(CHECK_LEVEL).tcl
foreach lib [kit_libs ss] {
  read_liberty $lib
}
if {[info exists partition_views]} {
  foreach lib [glob -nocomplain $partition_views/${partition}_ss.lib $partition_views/${partition}_SS.lib] {
    read_liberty $lib
  }
}
read_db $::env(CHECK_DB)
source $rc_tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
