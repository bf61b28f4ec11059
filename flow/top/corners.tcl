# a few RVT cells differ in arcs between the FF and SS files, which leaves the slow ones unchanged
suppress_message STA 1111

foreach lef [kit_lefs] {
  read_lef $lef
}
define_corners {*}$repair_corners
foreach corner $repair_corners {
  foreach lib [kit_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $partition_views/${partition}_$corner.lib
}
